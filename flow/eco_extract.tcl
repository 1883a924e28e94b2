# Extraction for the ECO round

source flow/lib.tcl
read_libraries slow
read_db [stage_db 5_3_fill]
set_parasitics

# Extract in a session of its own: extract_parasitics rewrites the routed
# wires without the router's patches, and a detailed route in the same
# session then finds thousands of pins unreached and crashes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_3_fill.spef
puts "eco_extract: wrote $build_dir/5_3_fill.spef"
