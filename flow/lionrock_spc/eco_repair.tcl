source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/eco_lib.tcl

# REPAIR ROUND
# One round of the repair stage (see eco.tcl): the antenna and transition
# misses of the routed database ECO_INPUT, read on its detailed wires and on
# its rc max parasitics, are repaired and the changed nets unrouted. With
# nothing to repair, or in the last round (ECO_LAST), the misses go to the
# reports and the database is saved as 11_eco. The status file tells the
# driver which.

set input $::env(ECO_INPUT)
set pass $::env(ECO_PASS)
set last $::env(ECO_LAST)
flow::open_stage $input
set ::clock_tree_built 1
flow::read_constraints $func_sdc
set_propagated_clock [all_clocks]
flow::set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PARASITICS
# rc max, as the slow corner is judged, extracted by the driver in a
# session of its own.
read_spef -corner slow $build_dir/$input.spef

namespace eval eco {}

# The nets named in an antenna report, checked against the count that
# check_antennas returned.
proc eco::antenna_nets {report count} {
    set channel [open $report r]
    set names [regexp -all -inline -line {^Net: (\S+)$} [read $channel]]
    close $channel
    set nets {}
    foreach {match name} $names {
        lappend nets $name
    }
    if {[llength $nets] != $count} {
        error "eco: $report names [llength $nets] nets, check_antennas counted $count"
    }
    return $nets
}

# The pins over the transition limit at the slow corner, as pin and slew.
# Every line of the report is read; one that is not understood stops the
# stage.
proc eco::slew_violators {report} {
    tee -quiet -file $report {report_check_types -max_slew -violators -corner slow}
    set channel [open $report r]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line match pin limit slew slack]} {
            lappend pins $pin $slew
            continue
        }
        error "eco: $report: line not understood: $line"
    }
    return $pins
}

# A pin named as the timer names it; the database escapes the brackets of
# flattened names.
proc eco::find_iterm {pin} {
    set block [ord::get_db_block]
    set term [file tail $pin]
    foreach name [list [file dirname $pin] [string map {[ \\[ ] \\]} [file dirname $pin]]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $term]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
    }
    error "eco: no pin $pin in the database"
}

proc eco::iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The pins of a net with their places, to find the nets that a repair
# changed.
proc eco::net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# The pins over the transition limit less a margin at the slow corner that
# a buffer can mend, by net. A driver, a clock or special pin and a diode,
# which must stay on the net of the gate that it guards, are left to the
# report.
proc eco::slew_repairs {report margin} {
    global diode_cell
    set block [ord::get_db_block]
    set_max_transition [expr {0.75 * $margin}] [current_design]
    set violators [eco::slew_violators $report]
    set_max_transition 0.75 [current_design]
    set by_net [dict create]
    foreach {pin slew} $violators {
        set iterm [eco::find_iterm $pin]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
            puts "eco: $pin at $slew ns is a driver or clock pin and is left to the report"
            continue
        }
        if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
            puts "eco: $pin at $slew ns is a diode, which stays with its gate, and is left to the report"
            continue
        }
        dict lappend by_net [$net getName] $iterm
    }
    return $by_net
}

# ANTENNAS AND TRANSITIONS ON THE DETAILED WIRES
# A pin within 2% of the limit at the slow corner takes a buffer halfway
# between its driver and its load pins. Run r13's pin sat at the end of a
# 2,157 ohm route from a buf_12, so a stronger driver would not help. A
# margin of 10% took in 36 pins, 26 of them diodes on nets with several.
set diode_cell sky130_fd_sc_hd__diode_2
set slew_margin 0.98
set antenna_report $report_dir/11_eco_${pass}_antennas.txt
set antenna_count [check_antennas -report_file $antenna_report]
set antenna_nets [eco::antenna_nets $antenna_report $antenna_count]
set by_net [eco::slew_repairs $report_dir/11_eco_${pass}_slew.txt $slew_margin]
puts "eco: round $pass: $antenna_count nets break the antenna rule, [dict size $by_net] nets have a transition to mend"

if {$last || ($antenna_count == 0 && [dict size $by_net] == 0)} {
    # The last round's reports stand as the stage's.
    file copy -force $antenna_report $report_dir/11_eco_antennas.txt
    file copy -force $report_dir/11_eco_${pass}_slew.txt $report_dir/11_eco_slew.txt
    if {$antenna_count > 0 || [dict size $by_net] > 0} {
        puts "eco: round $pass is the last: $antenna_count antenna nets and [dict size $by_net] transition nets are left to the reports"
    }
    global_connect
    flow::check_supplies_connected
    flow::save_stage 11_eco
    eco::status done
    exit 0
}

# ANTENNA DIODES
# On the detailed wires, beside the gates; the router joins them.
set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [eco::net_signature $net]
    }
}
set cells_before [llength [$block getInsts]]
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}
set rules [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rules [$net getName] [$net getNonDefaultRule]
    }
}
# The antenna repair's own global route gave up the trunk rule on two nets
# under congestion and then stopped on one of them (GRT-0183, heap underflow
# during 3D maze routing, run r18's first start). So the trunk nets leave
# their rule for the repair and take it back before the route.
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule NULL
}
if {$antenna_count > 0} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin 10 -diode_only
}
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}

# The repair removes the wires of each net that takes a diode, trunk nets
# too, so a trunk net is routed again whether its diode stays or not. Run
# r18 took the diodes off 5 trunk nets and routed them again without: 2 of
# them kept their antenna miss. Trunk nets now keep their diodes and are
# routed again with their rule.
set diodes 0
set trunk_diodes 0
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] || [[$inst getMaster] getName] ne $diode_cell} continue
    incr diodes
    set net [[$inst findITerm DIODE] getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        incr trunk_diodes
    }
}
puts "eco: $diodes antenna diodes, $trunk_diodes of them on trunk nets"

# TRANSITION
# Read again on the routed parasitics with the new diodes' pins.
set by_net [eco::slew_repairs $report_dir/11_eco_${pass}_slew_diodes.txt $slew_margin]

global_route -start_incremental
set buffer_cell sky130_fd_sc_hd__buf_8
set step 0
dict for {name iterms} $by_net {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: net $name has no driver"
    }
    lassign [eco::iterm_xy $driver] x0 y0
    set xs 0
    set ys 0
    set pins {}
    foreach iterm $iterms {
        lassign [eco::iterm_xy $iterm] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set x [expr {($x0 + $xs / [llength $iterms]) / 2.0 / $dbu}]
    set y [expr {($y0 + $ys / [llength $iterms]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $pins -location [list $x $y] \
        -buffer_name eco_slew_${pass}_$step -net_name eco_slew_${pass}_${step}_out
    puts [format "eco: buffer eco_slew_%d_%d at (%.1f, %.1f) um before %s on %s" $pass $step $x $y $pins $name]
    incr step
}

# LEGALIZATION
# Only the new buffers move; every other cell, the new diodes too, is
# locked in place.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_slew_${pass}_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {$step > 0} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of each net that a diode or a buffer changed are removed, so
# that the global and detailed routers take it again.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [eco::net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "eco: $step buffers, [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/11_eco_${pass}_congestion.rpt

# The route runs in a session of its own (eco_route.tcl): in this one, with
# the constraints and the extracted parasitics loaded, the router stopped at
# its end with "out of memory" in three trials.
global_connect
flow::save_stage 11_eco_repaired_$pass
eco::status repaired
