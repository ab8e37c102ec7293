# Final database, DEF, netlist and parasitics of the top
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $build 5_route.odb]

# insert_buffer appends a number to the names of the buffer and of its net
# from separate counts, so a delay buffer and its own net can end up with
# the same name (run E: passthrough_delay_0_05689), which a Verilog reader
# refuses. Such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances of the same name"
write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]

# Extraction drops the router's patches from the open database, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef [file join $build 6_final.spef]
