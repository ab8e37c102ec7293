# Final lane database, DEF and parasitics

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

read_db [file join $build 5_route.odb]
write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]

# Extraction drops the router's patches from the open database, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef [file join $build 6_final.spef]
write_verilog [file join $build 6_final.v]
