# Parasitics of a routed lane database, in a session of their own

set common [file join [file dirname [info script]] .. common]
source [file join $common views.tcl]
set_thread_count $::env(THREADS)

# Extraction drops the router's patches from the open database, so this session writes nothing else.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
