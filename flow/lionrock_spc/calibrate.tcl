# CALIBRATION OF THE TREE ESTIMATE
# Times one database's clock tree at the aged slow corner, either on a SPEF
# (sign-off's extraction) or on the global route with the trunk wire RC on
# met3 and met4 (the estimate that the global route stage
# reports), or with CALIBRATE_PLACEMENT on the tree stage's placement
# estimate. It writes the register insertion (the sinks that check-clocks
# takes: flops, latches and SRAM clock pins), the worst transition on the
# tree's cells, and for the latest and the earliest sink, and for each pin
# named in CALIBRATE_PINS, the arrival and transition at every stage of its
# path from the port.
#
#   BUILD_DIR=<build>/lionrock_spc CALIBRATE_DB=<odb> [CALIBRATE_SPEF=<spef>]
#   CALIBRATE_OUT=<txt> [CALIBRATE_PINS="a/CLK b/CLK"] [CALIBRATE_PLACEMENT=1]
#   openroad -no_init -exit flow/lionrock_spc/calibrate.tcl
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/clock_estimate.tcl

set database $::env(CALIBRATE_DB)
set spef [expr {[info exists ::env(CALIBRATE_SPEF)] ? $::env(CALIBRATE_SPEF) : ""}]
set out_file $::env(CALIBRATE_OUT)
set named_pins [expr {[info exists ::env(CALIBRATE_PINS)] ? [split [string trim $::env(CALIBRATE_PINS)]] : {}}]
foreach path [concat [list $database $slow_lib] $sram_libs [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $path]} {
        error "calibrate: no file $path"
    }
}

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
read_db $database
set ::clock_tree_built 1
flow::read_constraints $func_sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    flow::set_wire_estimates
    set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {[info exists ::env(CALIBRATE_PLACEMENT)]} {
        estimate_parasitics -placement
        set parasitics "placement, clock wire RC of the tree stage"
    } else {
        trunk_estimate
        if {![grt::have_routes]} {
            error "calibrate: [file tail $database] holds no global route"
        }
        estimate_parasitics -global_routing
        set parasitics "global route, trunk wire RC on met3 and met4"
    }
}

set channel [open $out_file w]
puts $channel [list database [file normalize $database]]
puts $channel [list parasitics $parasitics]

# INSERTION
# Pins are named as the database names them, with escaped brackets.
proc db_pin_name {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The register sinks of clk_core, as in flow::clock_insertion.
set earliest ""
set latest ""
# Every sink's insertion goes to CALIBRATE_OUT.sinks, for a comparison
# sink by sink.
set fall_time [sta::time_sta_ui [[sta::find_clock clk_core] time fall]]
set sink_channel [open $out_file.sinks w]
foreach sink [flow::clock_sinks clk_core] {
    lassign $sink pin edge
    set time [expr {[get_property $pin arrival_max_$edge] - ($edge eq "fall" ? $fall_time : 0.0)}]
    puts $sink_channel [format "%.4f %s" $time [db_pin_name $pin]]
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [db_pin_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [db_pin_name $pin]]
    }
}
close $sink_channel
puts $channel [format "insertion clk_core min %.3f max %.3f skew %.3f" \
    [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
puts $channel [list earliest {*}$earliest]
puts $channel [list latest {*}$latest]
report_tree_slew $out_file.slew
set slew_channel [open $out_file.slew r]
puts -nonewline $channel [read $slew_channel]
close $slew_channel
file delete $out_file.slew

# STAGES
# From a sink back to the port: each tree cell's input and output pin with
# its rising arrival and transition.
proc stage_pins {pin_name} {
    set block [ord::get_db_block]
    set pins {}
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "calibrate: no pin $pin_name"
    }
    lappend pins $pin_name
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend pins "[$inst getName]/[[$driver getMTerm] getName]"
        set input ""
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                set input $other
            }
        }
        if {$input eq ""} break
        lappend pins "[$inst getName]/[[$input getMTerm] getName]"
        set iterm $input
    }
    return [lreverse $pins]
}

foreach pin_name [concat [list [lindex $earliest 1] [lindex $latest 1]] $named_pins] {
    puts $channel [list path $pin_name]
    foreach name [stage_pins $pin_name] {
        set pin [get_pins $name]
        set master [[[[ord::get_db_block] findITerm $name] getInst] getMaster]
        set master [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
        puts $channel [format "stage %-60s %-28s %7.3f %7.3f" $name $master \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
}
close $channel
puts [exec cat $out_file]
