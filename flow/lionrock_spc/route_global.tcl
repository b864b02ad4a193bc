source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

# VIEWS
# Hold is repaired at the fresh fast corner as well as the aged one.
set fresh_lib $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners slow fast fresh
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fresh $fresh_lib
foreach lib $sram_libs {
    foreach corner {slow fast fresh} {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/8_cts.odb
flow::apply_dont_use

set ::clock_tree_built 1
flow::read_constraints $func_sdc
set_propagated_clock [all_clocks]
flow::set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

# LAYER ADJUSTMENTS
# Set here and not before placement, since the placer reads them too and
# then packs the rest of the core too densely.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/9_groute_congestion.rpt

# TIMING REPAIR
# On the global route's parasitics, with the routes updated incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
# The slew margin leaves room for the longer routed wires and the antenna
# diodes that come after; the hold margin for the routed parasitics, which
# took 0.05 ns more at the fast corners than the global route's (run r04).
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_groute_congestion_incremental.rpt

# ANTENNAS
# The SRAM pins carry a gate area in the run-time copy of their LEF, so the
# nets into them are repaired too.
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/9_groute_antennas.txt

check_placement -verbose
global_connect
flow::check_supplies_connected
flow::save_stage 9_groute

# REPORTS
estimate_parasitics -global_routing
set timing_report $report_dir/9_groute_timing.txt
tee -quiet -file $timing_report {report_tns -max}
tee -quiet -append -file $timing_report {report_wns -max}
foreach corner {slow fast fresh} {
    tee -quiet -append -file $timing_report "report_checks -path_delay max -corner $corner -format end"
    tee -quiet -append -file $timing_report "report_checks -path_delay min -corner $corner -format end"
}
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout}
flow::report_clock_insertion $report_dir/9_groute_insertion.txt
puts [exec cat $report_dir/9_groute_insertion.txt $timing_report]
