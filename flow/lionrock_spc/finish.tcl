source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

flow::open_stage 10_droute
set ::clock_tree_built 1
flow::read_constraints $func_sdc
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
flow::check_supplies_connected
flow::save_stage final
write_def $build_dir/final.def

# HAND-OFF VIEWS
# The netlist has no supply pins and no fill or tap cells. The parasitics are
# extracted with the platform's rules at their nominal corner.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
write_sdc -no_timestamp $build_dir/final.sdc
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef
