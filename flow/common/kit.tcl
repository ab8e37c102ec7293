# ASAP7 views by Vt flavour and corner, shared by the Yosys and OpenROAD scripts

set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]
set kit_unpacked_dir [file join $::env(BUILD) synth lib]
set kit_tech_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set kit_site asap7sc7p5t

# Flavour tags as the cell names end, and as the file names spell them
set kit_vt_files {L LVT SL SLVT R RVT}

proc kit_cell_lefs {vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    lappend files {*}[glob [file join $kit_dir lef asap7sc7p5t_28_${vt}_1x_*.lef]]
  }
  return $files
}

proc kit_macro_lefs {macros} {
  global kit_dir
  return [lmap macro $macros {file join $kit_dir lef $macro.lef}]
}

# The packed files are read from the copies that make unpacks into the build folder.
proc kit_cell_liberty {corner vts} {
  global kit_lib_dir kit_unpacked_dir kit_vt_files
  set files {}
  foreach vt $vts {
    set flavour [dict get $kit_vt_files $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The kit ships some groups in two releases, and the file names end in the date, so we take the newest.
      set file [lindex [lsort [glob [file join $kit_lib_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]] end]
      if {[file extension $file] eq ".gz"} {
        set file [file join $kit_unpacked_dir [file rootname [file tail $file]]]
      }
      lappend files $file
    }
  }
  return $files
}

proc kit_macro_liberty {macros} {
  global kit_lib_dir
  return [lmap macro $macros {file join $kit_lib_dir $macro.lib}]
}
