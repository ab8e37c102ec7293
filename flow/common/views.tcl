# Kit views and the kit's RC values for an OpenROAD session

source [file join [file dirname [info script]] kit.tcl]

# The first Liberty read sets the session's units, so the cells (ps, fF) go ahead of the RAMs (ns, pF).
proc read_kit_liberty {corner vts macros} {
  foreach lib [concat [kit_cell_liberty $corner $vts] [kit_macro_liberty $macros]] {
    read_liberty $lib
  }
}

proc read_kit_lefs {vts macros} {
  global kit_tech_lef
  read_lef $kit_tech_lef
  foreach lef [concat [kit_cell_lefs $vts] [kit_macro_lefs $macros]] {
    read_lef $lef
  }
}

proc set_kit_rc {} {
  global kit_dir
  source [file join $kit_dir setRC.tcl]
}

# Several corners in one session, given as {name kit_corner ...}, with the macros' single view in each
proc read_kit_corners {corners vts macros} {
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach lib [concat [kit_cell_liberty $corner $vts] [kit_macro_liberty $macros]] {
      read_liberty -corner $name $lib
    }
  }
}
