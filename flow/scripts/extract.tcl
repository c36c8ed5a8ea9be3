# Extracts a routed database's wires into a SPEF, in a session of its own, since extraction drops the router's
# patches from the database in memory. The platform's extraction rules hold one process corner.
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
read_db $build_dir/$::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_SPEF)
