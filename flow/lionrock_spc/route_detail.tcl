source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

flow::open_stage 9_groute

# DETAILED ROUTE
# Signals on met1 to met4; met5 carries only the power straps. The repair
# stage that follows routes only the nets it changes, with the trunks held,
# since the router reads stored trunk wires back at the layer's default
# width, finds spacing markers between their own jogs and rips them up (runs
# r06 and r09).
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/10_droute_drc.rpt -verbose 1
check_antennas -report_file $report_dir/10_droute_antennas.txt

flow::save_stage 10_droute
