source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

# One mode to a session, since an input delay given against a reference pin
# can't be replaced once read. Both extraction corners are loaded, so the
# port budgets count from a register near the mean arrival at each of them.
set mode $::env(HANDOFF_MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set handoff_dir $build_dir/handoff
set_thread_count $thread_count
flow::read_views
read_db $build_dir/final.odb
read_spef -corner slow $handoff_dir/${block}_rc_max.spef
read_spef -corner fast $handoff_dir/${block}_rc_min.spef

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

set view $handoff_dir/${block}_$mode.sdc
write_sdc -no_timestamp $view.tmp
flow::write_with_header $view "# Written by flow/lionrock_spc/handoff_sdc.tcl from constraints/$mode.sdc"
puts "handoff: wrote ${block}_$mode.sdc"
