source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

# The platform's rules at their nominal corner. Extraction rewrites the
# routed wires of the database it runs on, so it has a session of its own
# that saves nothing but the SPEF.
set stage $::env(EXTRACT_STAGE)
flow::open_stage $stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
