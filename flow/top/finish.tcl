# Final database, DEF, netlist and parasitics of the top
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $build 5_route.odb]
write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]

# Extraction drops the router's patches from the open database, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef [file join $build 6_final.spef]
