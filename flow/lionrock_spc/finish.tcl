source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

flow::open_stage 11_antenna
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
