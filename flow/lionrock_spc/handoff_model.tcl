source [file dirname [info script]]/setup.tcl

# A session with the aged slow corner alone: with several corners loaded,
# the model would mix their clock-to-output delays.
set handoff_dir $build_dir/handoff
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $handoff_dir/${block}_rc_max.spef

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
set channel [open $model.tmp r]
set text [read $channel]
close $channel
set channel [open $model w]
puts $channel "/* Written by flow/lionrock_spc/handoff_model.tcl from final.odb and ${block}_rc_max.spef */"
puts -nonewline $channel $text
close $channel
file delete $model.tmp
puts "handoff: wrote [file tail $model]"
