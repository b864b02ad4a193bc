source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

set handoff_dir $build_dir/handoff
flow::read_slow_session $handoff_dir/${block}_rc_max.spef

# CONSTRAINTS
# The functional SDC without its set_driving_cell. write_timing_model would
# count the buf_4 driver into every arc, at the clock ports too, where the
# top's own tree does the driving.
set channel [open $func_sdc r]
set text [read $channel]
close $channel
set removed [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $text {} text]
if {$removed == 0} {
    error "handoff: $func_sdc has no set_driving_cell to leave out"
}
set model_sdc $handoff_dir/func_model.sdc
set channel [open $model_sdc w]
puts $channel "# Written by flow/lionrock_spc/handoff_model.tcl: constraints/func.sdc without set_driving_cell"
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
source $model_sdc
set_propagated_clock [all_clocks]

# MODEL
set model $handoff_dir/${block}_ss_100C_1v60_aged.lib
write_timing_model -library_name ${block}_ss_100C_1v60_aged -cell_name $block $model.tmp
flow::write_with_header $model "/* Written by flow/lionrock_spc/handoff_model.tcl from final.odb and ${block}_rc_max.spef */"
puts "handoff: wrote [file tail $model]"
