# Extraction of the 1.0 database for the ECO

source flow/lib.tcl
read_libraries slow
read_db $::env(ECO_START)
set_parasitics

# Extract in a session of its own: extract_parasitics rewrites the routed
# wires, and a detailed route in the same session then fails.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/start.spef
puts "eco_extract: wrote $build_dir/start.spef"
