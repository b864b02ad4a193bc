source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

set handoff_dir $build_dir/handoff
set model $handoff_dir/${block}_ss_100C_1v60_aged.lib
set report $report_dir/handoff_model_compare.txt
set interfaces {fin_ vrd_ alt_ axil_}
set rows_per_direction 2

# OUTPUT LOAD
set channel [open $func_sdc r]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} $sdc_text -> output_load]} {
    error "handoff: no set_load on all outputs in $func_sdc"
}

# MODEL FIGURES
# Setup is the larger of the rise and fall constraints. The clock-to-output
# delay is the larger of cell_rise and cell_fall, read off the load table at
# the SDC's output load.
proc table_value {index values load} {
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set channel [open $model r]
set pin ""
set table ""
set model_setup {}
set model_output {}
set related_clocks {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
        dict set related_clocks $clock 1
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
        set index ""
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
        if {$type eq "setup_rising" && $table in {rise_constraint fall_constraint}} {
            set value $values
        } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
            set value [table_value $index $values $output_load]
        } else {
            continue
        }
        set figures [expr {$type eq "setup_rising" ? "model_setup" : "model_output"}]
        if {![dict exists [set $figures] $pin] || [lindex [dict get [set $figures] $pin] 1] < $value} {
            dict set $figures $pin [list $clock $value]
        }
    }
}
close $channel
foreach clock {clk_core clk_lite} {
    if {![dict exists $related_clocks $clock]} {
        error "handoff: the model has no arc related to $clock"
    }
}

# PORTS
# For each interface, the inputs with the largest setup and the outputs with
# the latest clock-to-output delay in the model.
set ports {}
foreach prefix $interfaces {
    foreach {figures direction} {model_setup input model_output output} {
        set found {}
        dict for {port figure} [set $figures] {
            if {[string match $prefix* $port]} {
                lappend found [list $port [lindex $figure 1]]
            }
        }
        if {![llength $found]} {
            error "handoff: the model has no $direction of $prefix*"
        }
        foreach item [lrange [lsort -real -decreasing -index 1 $found] 0 $rows_per_direction-1] {
            lappend ports [list $prefix $direction [lindex $item 0]]
        }
    }
}

# SESSION
# The aged slow corner alone with the rc max parasitics and the functional
# SDC as signed off, driver included.
flow::read_slow_session $handoff_dir/${block}_rc_max.spef
set ::clock_tree_built 1
source $func_sdc
set_propagated_clock [all_clocks]

# STA FIGURES
# The input's setup is the model's own measure: data delay from the port to
# the register, less the capture clock's latency, plus the library setup
# time. The output's figure is its arrival after the launching edge.
proc sta_figure {direction port clock} {
    set found ""
    if {$direction eq "input"} {
        foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] {
            if {[get_name [$path_end target_clk]] ne $clock} continue
            set start [[$path_end path] start_path]
            set figure [expr {[$path_end data_arrival_time] - [$start arrival] - [$path_end target_clk_delay] + [$path_end margin]}]
            set found [expr {$found eq "" ? $figure : max($found, $figure)}]
        }
    } else {
        foreach path_end [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1] {
            set figure [$path_end data_arrival_time]
            set found [expr {$found eq "" ? $figure : max($found, $figure)}]
        }
    }
    if {$found eq ""} {
        error "handoff: no timed path at $port against $clock"
    }
    return [sta::time_sta_ui $found]
}

set signed_off {}
foreach row $ports {
    lassign $row prefix direction port
    set figures [expr {$direction eq "input" ? "model_setup" : "model_output"}]
    lappend signed_off [sta_figure $direction $port [lindex [dict get [set $figures] $port] 0]]
}

# The same again without the 5% OCV and the SRAMs' 10%, which the model
# leaves out.
unset_timing_derate
set underated {}
foreach row $ports {
    lassign $row prefix direction port
    set figures [expr {$direction eq "input" ? "model_setup" : "model_output"}]
    lappend underated [sta_figure $direction $port [lindex [dict get [set $figures] $port] 0]]
}

# TABLE
set lines {}
lappend lines [format "%-16s %-7s %-9s %9s %9s %12s %10s" port figure clock model_ns sta_ns sta_no_ocv_ns model-sta]
foreach row $ports sta_value $signed_off plain_value $underated {
    lassign $row prefix direction port
    set figures [expr {$direction eq "input" ? "model_setup" : "model_output"}]
    lassign [dict get [set $figures] $port] clock model_value
    set label [expr {$direction eq "input" ? "setup" : "output"}]
    lappend lines [format "%-16s %-7s %-9s %9.3f %9.3f %12.3f %10.3f" $port $label $clock $model_value $sta_value $plain_value [expr {$model_value - $sta_value}]]
}
lappend lines ""
lappend lines "ss_100C_1v60_aged with rc max parasitics, outputs loaded with [expr {$output_load * 1000}] fF."
lappend lines "sta_ns: the functional SDC as signed off, with OCV and the buf_4 driver on every input, clock ports included."
lappend lines "sta_no_ocv_ns: the same without the derates. The model has neither derates nor drivers."
set channel [open $report w]
puts $channel "# Written by flow/lionrock_spc/handoff_compare.tcl"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
