source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

# VIEWS
# Hold is repaired at the fresh fast corner as well as the aged one.
source $flow_dir/lionrock_spc/clock_estimate.tcl
open_corner_session $build_dir/8_cts.odb

set ::clock_tree_built 1
flow::read_constraints $func_sdc
set_propagated_clock [all_clocks]
flow::set_wire_estimates
set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance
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

# TREE CELLS
# The clock cells stay where the tree put them while the signals are
# repaired, so that the routes below do not take trunk nets again into a
# full met3 and met4, where the global router drops them to met1 and met2
# (run r08).
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(core|lite)_[a-z]+_} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend tree_cells $inst
    }
}

# TIMING REPAIR
# On the global route's parasitics. The block is routed again in full after
# the repair: in incremental mode the router gave up the trunk rule on 12
# nets in the crowded region 5 and then stopped with GRT-0183 (heap underflow)
# on clk_core_tap_5_49_out (run r10).
estimate_parasitics -global_routing
# The slew margin leaves room for the longer routed wires and the antenna
# diodes that come after; the hold margin for the routed parasitics, which
# took 0.05 ns more at the fast corners than the global route's (run r04).
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/9_groute_congestion_repaired.rpt

# ANTENNAS
# The SRAM pins carry a gate area in the run-time copy of their LEF, so the
# nets into them are repaired too. The diodes load their nets, so the design
# is repaired again after them: in run r08 the worst transitions were on
# diode pins (1.01 ns). The diodes are netlist edits made outside the
# resizer, and the estimator keeps their nets as invalid until a placement
# estimate clears them: a global-route estimate alone does not, and
# repair_design then stopped with EST-0104 (runs r10 and r12).
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_groute_congestion_diodes.rpt

# BALANCE
# The tree stage balanced on placement parasitics. On the routed ones of run
# r12 the latest sinks (3.59 ns against 3.5) sat below a tap and a branch
# that it had weakened to clkbuf_8 and clkbuf_4. On the global route's
# parasitics, every weakened clock cell whose subtree reaches within
# late_window of the latest sink first takes back the next stronger drive,
# and the tree is then balanced again as in the tree stage, delay cells
# included.
#
# The balancing comes last, after the signal repair and the diodes, so that
# the trunk nets keep the routes on which they were balanced. In run r37,
# balanced before the repair, the repair's full route took the latest sink
# from 3.291 to 3.411 ns and the skew from 0.544 to 0.628 ns, and a second
# balancing after it found nothing to take back (run r38).
#
# The balancing's swaps and delay cells, the legalization and the repair
# after them are routed incrementally: only their nets are taken again. A
# tree cell that a swap made wider may move, every other one stays where it
# was. With the swaps made before the incremental route (trial r46), a pin
# could leave its net's guides, and on the saved guides a branch net then
# read 0.052 ns of transition where the stage had timed 0.34 ns. The
# incremental route that stopped with GRT-0183 in run r10 took a whole
# repair of the signals, with the tree cells free to move.
#
# The transition limit stands 0.02 ns under the gate's, since the balancing
# weakens cells up to it: in trial r48 a branch weakened to clkbuf_1 at the
# limit of 0.45 ns ended the stage at 0.449 ns, against a gate of 0.451 ns.
set late_window 0.15
set balance_window 0.25
set balance_slew_limit 0.43
set balance_leaf_slew_limit 0.20
set balance_estimate {estimate_parasitics -global_routing}
set delay_window 0.30
source $flow_dir/lionrock_spc/balance.tcl
set balance_latest_margin 0.03

trunk_estimate
set balance_fall_time [sta::time_sta_ui [[sta::find_clock clk_core] time fall]]
estimate_parasitics -global_routing
flow::report_clock_insertion $report_dir/9_groute_routed_insertion.txt
report_tree_slew $report_dir/9_groute_routed_tree_slew.txt

proc balance_on_route {} {
    global late_window delay_window
    set trunk_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_(core|lite)_(branch|tap|column|centre|leaf|delay)_} [$inst getName]] ||
            [string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend trunk_cells $inst
        }
    }

    # A weakened cell whose pins now see more than the transition limit on
    # the global route's wires takes back its stronger drive first, a step at
    # a time, until it is within the limit or has no stronger master. After
    # three steps the SRAM clock pin of u_frame_in.u_ft stayed at 0.249 ns
    # behind a leaf taken from clkdlybuf4s25_1 to clkbuf_1 (run r62), so it
    # could take no delay cell and stood 0.2 ns ahead of every other sink.
    for {set step 0} {$step < 8} {incr step} {
        set restored 0
        foreach inst $trunk_cells {
            set next [next_stronger $inst [[$inst getMaster] getName]]
            if {$next ne "" && [load_slew $inst] > [slew_limit $inst]} {
                replace_cell [$inst getName] $next
                incr restored
            }
        }
        estimate_parasitics -global_routing
        puts "balance: $restored clock cells over the transition limit take a stronger drive"
        if {!$restored} break
    }

    for {set pass 0} {$pass < 4} {incr pass} {
        set latest [latest_sink]
        set changed {}
        foreach inst $trunk_cells {
            set master [[$inst getMaster] getName]
            set next [next_stronger $inst $master]
            if {$next ne "" && [latest_below $inst] > $latest - $late_window} {
                lappend changed $inst $master $next
            }
        }
        foreach {inst master next} $changed {
            replace_cell [$inst getName] $next
        }
        estimate_parasitics -global_routing
        set now [latest_sink]
        puts [format "balance: strengthening pass %d, %d clock cells, latest sink %.3f to %.3f ns" \
            $pass [expr {[llength $changed] / 3}] $latest $now]
        if {![llength $changed]} break
        if {$now > $latest - 0.005} {
            foreach {inst master next} $changed {
                replace_cell [$inst getName] $master
            }
            estimate_parasitics -global_routing
            break
        }
    }
    set ::balance_done [dict create]
    set ::balance_skip [dict create]
    balance_clock_tree {branch tap column centre gate leaf}
}

set tree_widths [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(core|lite)_[a-z]+_} [$inst getName]] || [string match *sdlclkp* [[$inst getMaster] getName]]} {
        dict set tree_widths [$inst getName] [[$inst getMaster] getWidth]
    }
}
global_route -start_incremental
balance_on_route
puts "balance: worst register clock pin [worst_sink_slew]"
# A second round of delay cells takes the leaves left early by the first:
# those whose delay cell was taken out, and those behind a tree cell that
# the narrow rule made stronger.
for {set round 0} {$round < 2} {incr round} {
    insert_delays $delay_window 1
    balance_clock_tree {delay leaf}
    puts "balance: worst register clock pin [worst_sink_slew]"
}
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $tree_widths $name]} continue
    if {[[$inst getMaster] getWidth] > [dict get $tree_widths $name]} {
        $inst setPlacementStatus PLACED
        incr moved
    } else {
        $inst setPlacementStatus FIRM
    }
}
puts "balance: $moved tree cells wider than before the balancing may move"
flow::report_clock_insertion $report_dir/9_groute_balanced_insertion.txt
report_tree_slew $report_dir/9_groute_balanced_tree_slew.txt
report_delay_cells $report_dir/9_groute_delay_cells.txt
puts [exec cat $report_dir/9_groute_routed_insertion.txt $report_dir/9_groute_balanced_insertion.txt \
    $report_dir/9_groute_delay_cells.txt]
signal_estimate
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
# An incremental route that stops (GRT-0183 in trial r58) leaves the balanced
# tree in a database of its own, for the record, and the stage fails.
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/9_groute_congestion_balanced.rpt} message]} {
    write_db $build_dir/9_groute_balanced_failed.odb
    error "route: the incremental route after the balancing stopped: $message"
}

# LATEST SINK ON THE ROUTE
# The balancing times its delay cells and swaps before their nets are routed.
# In trial r67 it ended at 3.352 ns, and the incremental route after it took
# the latest sink to 3.411 ns, behind clk_core_delay_142 (clkdlybuf4s15_1)
# before a clock gate, against the gate's 3.358 ns; no delay cell had moved
# more than 3.2 um on average, so the drift is in the new nets' wires, which
# the 0.03 ns margin of the balancing did not cover. The tree is therefore
# timed again on the routed nets, and each sink later than the gate's latest
# sink less latest_margin takes the stronger master of the nearest cell above
# it that has one: a delay cell gets faster, a weakened cell its drive back.
# A step that makes the latest sink later, or that brings down neither the
# latest sink nor the number of late sinks, is taken back, and the swaps are
# routed incrementally. On r67's global route the correction took clk_core
# from 3.411 to 3.337 ns in three steps of 11, 5 and 2 cells. The match
# buffers at clk_lite's pin are delay by design and are passed by: in trial
# r69 the correction took all three from clkbuf_8 to clkbuf_16, two of them
# made clk_lite later (by 0.003 and 0.010 ns), and clk_lite ended the stage
# at 3.3582 ns, over the gate by 0.0002 ns (review row T31).
set latest_margin 0.02
set latest_target [expr {[dict get $tree_gate latest] - $latest_margin}]

proc tree_cell {inst} {
    return [expr {[regexp {^clk_(core|lite)_} [$inst getName]] || [string match *sdlclkp* [[$inst getMaster] getName]]}]
}

proc late_sinks {target} {
    set sinks {}
    foreach clock {clk_core clk_lite} {
        foreach sink [flow::clock_sinks $clock] {
            lassign $sink pin edge
            set time [expr {[get_property $pin arrival_max_$edge] - ($edge eq "fall" ? $::balance_fall_time : 0.0)}]
            if {$time > $target} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc correct_latest {target} {
    set widths [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[tree_cell $inst]} {
            dict set widths [$inst getName] [list [[$inst getMaster] getWidth] [$inst getPlacementStatus]]
        }
    }
    for {set step 0} {$step < 6} {incr step} {
        set latest [latest_sink]
        set late [late_sinks $target]
        set swaps {}
        foreach pin $late {
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            while {$driver ne "NULL" && $driver ne ""} {
                set inst [$driver getInst]
                if {![tree_cell $inst]} break
                set master [[$inst getMaster] getName]
                set next [next_stronger $inst $master]
                if {$next ne "" && ![string match clk_lite_match_* [$inst getName]]} {
                    if {![dict exists $swaps $inst]} {
                        dict set swaps $inst [list $master $next]
                    }
                    break
                }
                set input [clock_input $inst]
                if {$input eq "" || [$input getNet] eq "NULL"} break
                set driver [[$input getNet] getFirstOutput]
            }
        }
        puts [format "route: latest sink %.3f ns, %d sinks over %.3f ns, %d cells above them take a stronger master" \
            $latest [llength $late] $target [dict size $swaps]]
        if {![dict size $swaps]} break
        dict for {inst pair} $swaps {
            puts "route: [$inst getName] [lindex $pair 0] to [lindex $pair 1]"
            replace_cell [$inst getName] [lindex $pair 1]
        }
        estimate_parasitics -global_routing
        set now [latest_sink]
        set still [llength [late_sinks $target]]
        if {$now > $latest + 0.0001 || ($now > $latest - 0.002 && $still >= [llength $late])} {
            dict for {inst pair} $swaps {
                replace_cell [$inst getName] [lindex $pair 0]
            }
            estimate_parasitics -global_routing
            puts [format "route: the step left the latest sink at %.3f ns and is taken back" $now]
            break
        }
    }
    set moved 0
    dict for {name before} $widths {
        lassign $before width status
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] getWidth] > $width} {
            $inst setPlacementStatus PLACED
            incr moved
        } else {
            $inst setPlacementStatus $status
        }
    }
    return $moved
}

trunk_estimate
global_route -start_incremental
estimate_parasitics -global_routing
set moved [correct_latest $latest_target]
puts "route: $moved tree cells wider than before the correction may move"
flow::report_clock_insertion $report_dir/9_groute_corrected_insertion.txt
puts [exec cat $report_dir/9_groute_corrected_insertion.txt]
signal_estimate
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_groute_congestion_corrected.rpt

# REPAIR AFTER THE BALANCING
# The delay cells and weaker drives make some captures later, and the
# repair before them saw the tree as it was: in run r39 the worst hold path
# at both fast corners (0.04 ns) ran into a flop behind a delay cell. Setup
# and hold are repaired again on the balanced tree, with the hold margin of
# the repair above, in an incremental route of their own. The delay cells
# are netlist edits made outside the resizer, so a placement estimate comes
# first, as for the diodes: without it the hold repair stopped with EST-0104
# (run r47's first global route stage).
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_groute_congestion_balanced_repair.rpt
check_antennas -report_file $report_dir/9_groute_antennas.txt
foreach name [dict keys $tree_widths] {
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}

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
trunk_estimate
estimate_parasitics -global_routing
flow::report_clock_insertion $report_dir/9_groute_insertion.txt
report_tree_slew $report_dir/9_groute_tree_slew.txt
signal_estimate

# The trunk pass follows the saved guides, so the tree is timed again on
# them in a session of its own.
set ::env(CALIBRATE_DB) $build_dir/9_groute.odb
set ::env(CALIBRATE_OUT) $report_dir/9_groute_saved_clock.txt
exec openroad -no_init -exit $flow_dir/lionrock_spc/calibrate.tcl > $report_dir/9_groute_saved_clock.log 2>@ stderr
puts [exec cat $report_dir/9_groute_balanced_insertion.txt $report_dir/9_groute_insertion.txt $report_dir/9_groute_tree_slew.txt $timing_report]

