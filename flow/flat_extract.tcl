set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_db $::env(ODB)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
