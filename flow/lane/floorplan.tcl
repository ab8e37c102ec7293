# Lane floorplan with outline, macros, taps, pins and power grid

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl scan.tcl lef_rules.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

# Design
set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
read_kit_lefs {L SL R} $macros
read_kit_liberty SS {L SL R} $macros
read_verilog [file join $build 1_synth.v]
link_design senna_lane
read_constraints constraints/senna_lane.sdc

# The buffers that ABC put in for its own wire model are removed, since repair after placement buffers by real wires.
remove_buffers

set block [ord::get_db_block]
set flops [swap_scan_flops scan_en]
puts "floorplan: $flops flops swapped to scan flops"

# Macros by role
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set level_rams [instances_of fakeram7_64x256]
set context_rams [instances_of fakeregfile_128x64]
set snapshot_rams [instances_of fakeram7_128x64]
if {[llength $level_rams] != 4 || [llength $context_rams] != 4 || [llength $snapshot_rams] != 1} {
  error "floorplan: expected 4 level RAMs, 4 context RAMs and 1 snapshot RAM"
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Outline
# The east column (four context RAMs, the snapshot RAM and the pin window) sets the height. The core stays one row
# inside the die at the south and north edges, since pdngen drops the vias of a rail that sits on the die's edge.
# We round the die to 2.16 um in y (rows of 0.27 and M4 tracks of 0.048, which keeps the RAM pins on track) and
# 0.432 um in x (sites of 0.054 and M5 tracks of 0.048). The width follows from 52% utilization of the core
# outside the macros after placement, counting taps at one 0.108 um cell per 25 um of row and one at each row end.
# Repair after placement buffers the long nets and sizes cells up, which grew the cell area by 8.4% at this
# netlist, so we size the core for the grown area rather than the synthesized one.
set utilization 0.52
set repair_growth 1.084
set window 40.0
set row_height 0.27
set east_height [expr {$window + 2 * $row_height}]
foreach inst [concat $context_rams $snapshot_rams] {
  set east_height [expr {$east_height + [height_of $inst]}]
}
set height [expr {ceil($east_height / 2.16) * 2.16}]
set core_height [expr {$height - 2 * $row_height}]
set macro_area 0.0
foreach inst [concat $level_rams $context_rams $snapshot_rams] {
  set macro_area [expr {$macro_area + [width_of $inst] * [height_of $inst]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [width_of $inst] * [height_of $inst]}]
  }
}
set width 80.0
for {set pass 0} {$pass < 4} {incr pass} {
  set tap_area [expr {$core_height / $row_height * ($width / 25.0 + 2) * 0.108 * $row_height}]
  set width [expr {ceil(($macro_area + ($cell_area * $repair_growth + $tap_area) / $utilization) / $core_height / 0.432) * 0.432}]
}
puts [format "floorplan: cells %.0f um2, taps about %.0f um2, macros %.0f um2, outline %.3f x %.3f um" \
  $cell_area $tap_area $macro_area $width $height]

set core_bottom $row_height
set core_top [expr {$height - $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_bottom $width $core_top] -site $kit_site
source [file join $kit_dir openRoad make_tracks.tcl]

# The RAMs' pins stay on the M4 tracks when they sit on a multiple of 0.048 um in y.
proc above {y} {
  return [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
}
proc below {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# Level RAMs in the west column, pins facing east
# Their pins are on the west edge of the LEF, so we mirror them about the y axis. Abutted, a RAM's lowest pin
# stood too close to the RAM below for the M4 spacing rule (three markers on the routed lane), so each RAM keeps
# 0.96 um (20 M4 tracks) from the next. The column still fits the core's height with room to spare.
set level_gap 0.96
set y [above $core_bottom]
foreach inst $level_rams {
  place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY -exact
  set y [above [expr {$y + [height_of $inst] + $level_gap}]]
}
if {$y - $level_gap > $core_top} {
  error "floorplan: the level RAM column does not fit the core's height"
}

# Context and snapshot RAMs in the east column, pins facing west
# Two context RAMs sit at the south end, the other two and the snapshot RAM at the north end, and the pin window
# lies between them.
set y [above $core_bottom]
foreach inst [lrange $context_rams 0 1] {
  place_macro -macro_name [$inst getName] -location [list [expr {$width - [width_of $inst]}] $y] -orientation R0 -exact
  set y [expr {$y + [height_of $inst]}]
}
set window_bottom $y
set y $core_top
foreach inst [concat $snapshot_rams [lreverse [lrange $context_rams 2 3]]] {
  set y [below [expr {$y - [height_of $inst]}]]
  place_macro -macro_name [$inst getName] -location [list [expr {$width - [width_of $inst]}] $y] -orientation R0 -exact
}
set window_top $y
check_macros

# Taps
# Rows are cut 2 um around the RAMs. Every row that remains beside a RAM is wider than 14 um, so each gets taps.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
# M1 and M2 rails follow the rows, and vertical M5 straps run over cells and RAMs alike. The RAMs' M4 supply pins
# join the straps. The straps are the lane's supply pins and stay 1 um clear of the east and west edges. At a
# pitch of 4.32 um the placed lane reads about 0.33% of static drop before the clock tree (0.37% at 5.4 um),
# which leaves the tree room under the lane's 0.5%.
set strap_pitch 4.32
set strap_span [expr {0.12 + 0.072 + 0.12}]
set straps [expr {int(($width - 2.0 - $strap_span) / $strap_pitch) + 1}]
set strap_offset [expr {round(($width - ($straps - 1) * $strap_pitch - $strap_span) / 2 / 0.048) * 0.048}]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset \
  -number_of_straps $straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name rams -macro -default -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid rams -layers {M4 M5}
pdngen
check_supplies {VDD VSS}

# Interface pins
# The pins alternate between M2 and M4 up the window, a bus at a time in the order of the interface table, so each
# bus is contiguous. M2 pins avoid the track on the rails.
set pin_order {
  rst_n load_valid load_slot load_first load_last load_addr load_info load_data res_take res_valid res_data
  rdo_valid rdo_slot rdo_addr rdo_rvalid rdo_data rdo_dirty snap_valid snap_addr snap_data slot_running
  cfg_enable evt_bin evt_done evt_bypass scan_en scan_in scan_out
}
set pins {}
foreach bus $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
      lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port $bus"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    incr signal_ports
  }
}
if {[llength $pins] != $signal_ports} {
  error "floorplan: [llength $pins] pins ordered, the lane has $signal_ports signal ports besides clk"
}

proc on_track {layer y} {
  if {$layer eq "M4"} {
    return [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  }
  set row [expr {floor($y / 0.27) * 0.27}]
  set track [expr {0.045 + min(5, max(0, round(($y - $row - 0.045) / 0.036))) * 0.036}]
  return [expr {$row + $track}]
}
set pin_length 0.2
set first [expr {$window_bottom + 1.0}]
set step [expr {($window_top - 1.0 - $first) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
  set layer [expr {$index % 2 ? "M4" : "M2"}]
  set pin_width [expr {$layer eq "M4" ? 0.024 : 0.018}]
  set y [on_track $layer [expr {$first + $index * $step}]]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width] -placed_status
  incr index
}

# Clock pin
# An M5 shape just inside the window, midway between two strap pairs, so that the top drops onto it from M6.
set window_middle [expr {($window_bottom + $window_top) / 2}]
set clock_x [expr {$width - 8.0}]
set strap_gap [expr {floor(($clock_x - $strap_offset) / $strap_pitch)}]
set clock_x [expr {$strap_offset + $strap_gap * $strap_pitch + ($strap_pitch + $strap_span) / 2}]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $window_middle] -pin_size {0.024 1.0} -placed_status

puts [format "floorplan: window %.3f to %.3f um, %d pins, clock pin at %.3f %.3f" \
  $window_bottom $window_top [llength $pins] $clock_x $window_middle]
report_design_area
write_db [file join $build 2_floorplan.odb]
