# Reserved tracks of a hand-off abstract, CHECK_LEF: no obstruction or pin shape on the reserved layer may
# come within half a minimum width of a reserved track's centre. The tracks are those that the top's floorplan
# reserves, every fifth of the kit's grid across the abstract's outline.
source [file join [file dirname [info script]] .. flow top settings.tcl]

proc fail {message} {
  puts "check_lef_tracks: FAIL $message"
  exit 1
}

set file $::env(CHECK_LEF)
if {![file isfile $file] || [file size $file] == 0} {
  fail "missing or empty file $file"
}
set handle [open $file]
set tokens [regexp -all -inline {\S+} [regsub -all {#[^\n]*} [read $handle] {}]]
close $handle

# Statements up to their semicolon
proc statement {index} {
  global tokens
  set end [lsearch -start $index -exact $tokens {;}]
  if {$end < 0} {
    fail "no semicolon after [lrange $tokens $index [expr {$index + 5}]]"
  }
  return [lrange $tokens $index [expr {$end - 1}]]
}

# Macro, outline and the shapes on the reserved layer
set macros {}
set outline {}
set section {}
set layer {}
set obstruction_sections 0
set obstruction_layers {}
set shapes {}
for {set index 0} {$index < [llength $tokens]} {incr index} {
  set token [lindex $tokens $index]
  if {$section eq ""} {
    switch -- $token {
      MACRO {
        lappend macros [lindex $tokens [incr index]]
      }
      SIZE {
        set words [statement $index]
        lassign $words - width by height
        if {[llength $words] != 4 || $by ne "BY" || ![string is double -strict $width] ||
            ![string is double -strict $height]} {
          fail "cannot read '$words ;'"
        }
        set outline [list $width $height]
        incr index [llength $words]
      }
      ORIGIN {
        set words [statement $index]
        if {[llength $words] != 3 || [lindex $words 1] != 0 || [lindex $words 2] != 0} {
          fail "the macro's origin is moved, '$words ;'"
        }
        incr index [llength $words]
      }
      PIN {
        set pin [lindex $tokens [incr index]]
      }
      PORT {
        set section "pin $pin"
      }
      OBS {
        set section obstruction
        incr obstruction_sections
      }
    }
    continue
  }
  if {$token eq "END"} {
    set section {}
    set layer {}
    continue
  }
  set words [statement $index]
  switch -- $token {
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "obstruction"} {
        lappend obstruction_layers $layer
      }
    }
    RECT - POLYGON {
      set points [lrange $words 1 end]
      if {[lindex $points 0] eq "MASK"} {
        set points [lrange $points 2 end]
      }
      set count [llength $points]
      if {$layer eq "" || ($token eq "RECT" && $count != 4) || ($token eq "POLYGON" && ($count < 6 || $count % 2))} {
        fail "cannot read '$words ;'"
      }
      foreach value $points {
        if {![string is double -strict $value]} {
          fail "cannot read '$words ;'"
        }
      }
      if {$layer eq $reserved_layer} {
        set xs [lmap {x y} $points {set x}]
        set ys [lmap {x y} $points {set y}]
        lappend shapes [list $section [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      }
    }
    CLASS {}
    default {
      fail "cannot read '$words ;' in the [lindex $section 0]"
    }
  }
  incr index [llength $words]
}
if {[llength $macros] != 1} {
  fail "$file holds [llength $macros] macros, expected one"
}
if {$outline eq ""} {
  fail "no SIZE for [lindex $macros 0]"
}
if {!$obstruction_sections} {
  fail "no OBS in [lindex $macros 0]"
}
if {$reserved_layer ni $obstruction_layers} {
  fail "no $reserved_layer in the OBS of [lindex $macros 0], which has [lsort -unique $obstruction_layers]"
}

# Reserved tracks over the outline
# The macro stands in a block of its own with the kit's tracks, and the floorplan's procedure reserves them.
read_lef $kit_tech_lef
set chip [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech]]
set block [odb::dbBlock_create $chip [lindex $macros 0]]
lassign $outline width height
$block setDieArea [odb::Rect x 0 0 [dbu $width] [dbu $height]]
source [file join $kit_dir openRoad make_tracks.tcl]
reserve_tracks
lassign [reserved_centres] layer half centres
if {![llength $centres]} {
  fail "no $layer track reserved over $width by $height um"
}

set offenders {}
set obstructions 0
foreach shape $shapes {
  lassign $shape what x0 y0 x1 y1
  if {$what eq "obstruction"} {
    incr obstructions
  }
  if {[on_reserved_track $x0 $x1 $half $centres]} {
    lappend offenders [format "%s at %.3f %.3f to %.3f %.3f um" $what $x0 $y0 $x1 $y1]
  }
}
puts [format "check_lef_tracks: %s, %s by %s um: %d obstructions and %d pin shapes on %s against %d reserved tracks" \
  [lindex $macros 0] $width $height $obstructions [expr {[llength $shapes] - $obstructions}] $layer [llength $centres]]
if {[llength $offenders]} {
  foreach offender [lrange $offenders 0 9] {
    puts "  $offender"
  }
  fail "[llength $offenders] shapes on reserved $layer tracks of [file tail $file]"
}
puts "check_lef_tracks: PASS every reserved $layer track of [file tail $file] is free"
