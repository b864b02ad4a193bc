source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

flow::open_stage 6_stitched
flow::read_constraints $func_sdc
flow::set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Inputs under case analysis are left out by buffer_ports.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
flow::check_macros
global_connect
flow::check_supplies_connected
flow::save_stage 7_placed

# REPORTS
estimate_parasitics -placement
set timing_report $report_dir/7_placed_timing.txt
tee -quiet -file $report_dir/7_placed_area.txt {report_design_area}
tee -quiet -file $timing_report {report_tns -max}
tee -quiet -append -file $timing_report {report_wns -max}
tee -quiet -append -file $timing_report {report_worst_slack -max}
tee -quiet -append -file $timing_report {report_worst_slack -min}
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout}
tee -quiet -file $report_dir/7_placed_paths.txt {report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3}
puts [exec cat $report_dir/7_placed_area.txt $timing_report]

# CONGESTION ESTIMATE
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -verbose -allow_congestion -congestion_report_file $report_dir/7_placed_congestion.rpt

# PICTURE
# A placement density map, since single cells are not drawn at this scale.
save_image -resolution 6 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $report_dir/7_placed.png
