# Clock tree balancing by delay. The caller sets balance_window,
# balance_slew_limit, balance_leaf_slew_limit and balance_estimate (the
# command that estimates parasitics).

# Each master of the tree and its next weaker drive, down to the delay cells.
# The clock tree stage and the second balancing on the global route share it.
set weaker {
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12
    sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}
set stronger [dict create]
dict for {master next} $weaker {
    dict set stronger $next $master
}

# NARROW CELLS
# The A and X pins of a clkbuf_1 or clkbuf_2 stand under 1 um apart, and a
# clkbuf_4's 0.235 um apart at one end, too close for two via stacks at the
# trunk rule's spacing. In run r47, 99 of the trunk pass's 105 markers sat at
# a clkbuf_1 between two trunk nets, and routing those nets again alone did
# not clear them (105 markers, then 120, 117 and 115). In trial r50 the one
# marker that three passes left sat between two clkbuf_4 branches.
#
# A tree cell between two trunk nets therefore stays at clkbuf_8 or
# stronger, with no delay master either: a delay cell driving a trunk net is
# the slowest stage of the tree and the one that grows most from the
# placement estimate to the global route. In run r49, whose rule walked such
# cells from clkbuf_4 straight to clkdlybuf4s15_1 (31 cells), the latest sink
# rose 0.238 ns from the tree stage to the global route, against 0.176 ns in
# trial r48. A delay cell before a leaf buffer stands between two trunk nets
# as well, on a stub of a few microns. It starts as a clkbuf_8, the smallest
# delay with its pins 1 um apart, and is weakened from there straight to
# clkdlybuf4s15_1 (pins 2.7 um apart) and down the delay masters: in trial
# r58, whose delay cells there started at clkdlybuf4s15_1 (about 0.37 ns at
# ss), 26 of them made their sinks the latest and were taken out again, and
# their leaves stayed early.
set narrow_masters {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
set weakest_trunk_driver sky130_fd_sc_hd__clkbuf_8

proc is_delay_cell {inst} {
    return [regexp {^clk_(core|lite)_(sink_)?delay_} [$inst getName]]
}

proc is_delay_master {master} {
    return [string match sky130_fd_sc_hd__clkdlybuf4s* $master]
}

proc feeds_buffers {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sky130_fd_sc_hd__diode_* $master]} continue
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s[0-9]+|buf)_} $master]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

proc between_trunks {inst} {
    set input [clock_input $inst]
    set output [clock_output $inst]
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    return [expr {[feeds_buffers [$input getNet]] && [feeds_buffers [$output getNet]]}]
}

# The next stronger master of a cell, past the narrow ones between trunks;
# empty at the strongest.
proc next_stronger {inst master} {
    if {![dict exists $::stronger $master]} {
        return ""
    }
    set next [dict get $::stronger $master]
    while {$next in $::narrow_masters && [dict exists $::stronger $next] && [between_trunks $inst]} {
        set next [dict get $::stronger $next]
    }
    return $next
}

# The worst transition at the pins that a clock cell drives. On a long trunk
# the far pins see up to 0.1 ns more than the driver's own pin: with the limit
# read at the driver, run r26's balanced tree reached 0.528 ns at the column
# buffers of region 7 on the global route.
proc load_slew {inst} {
    set worst 0.0
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Leaf cells and clock gates drive the register clock pins, whose transition
# must stay under 150 ps at tt_025C_1v80. The caller's leaf limit at the slow
# corner comes from the tt/ss ratio of those pins at sign-off (tree plan).
proc slew_limit {inst} {
    if {[regexp {^clk_(core|lite)_(leaf|sink)_} [$inst getName]] || [string match *sdlclkp* [[$inst getMaster] getName]]} {
        return $::balance_leaf_slew_limit
    }
    return $::balance_slew_limit
}

proc clock_output {inst} {
    foreach pin {X GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# The latest arrival at the sinks below a clock cell. The lockup latch opens
# on the falling edge, which delay cells pass more slowly than the rising one.
proc latest_below {inst} {
    set fall_time $::balance_fall_time
    set latest 0.0
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[clock_output $load] ne "" && [regexp {clkbuf|clkdlybuf|sdlclkp} $master]} {
            set latest [expr {max($latest, [latest_below $load])}]
        } else {
            set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            if {[string match *dlxtn* $master]} {
                set arrival [expr {[get_property $pin arrival_max_fall] - $fall_time}]
            } else {
                set arrival [get_property $pin arrival_max_rise]
            }
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

# A swapped cell loses the estimated wires of its nets until the next
# estimate, so each stage is swapped as a batch, timed on fresh estimates,
# and every swap that broke the slew limit or made a sink the latest is
# taken back. A batch can still move the latest sink through cells that it
# did not swap (run r09's trials), so the latest sink of both clocks is
# checked after each batch, and a batch that moved it is tried again in
# halves until every swap that moved it is found and taken back.
proc latest_sink {} {
    set latest 0.0
    foreach clock {clk_core clk_lite} {
        set latest [expr {max($latest, [lindex [flow::clock_insertion $clock] 2])}]
    }
    return $latest
}

proc swap_all {swaps} {
    foreach {inst master} $swaps {
        replace_cell [$inst getName] $master
    }
    {*}$::balance_estimate
}

# Applies a list of {inst weaker_master original_master} and keeps the
# largest part that leaves the latest sink where it was.
proc try_swaps {swaps limit} {
    set forward {}
    set back {}
    foreach {inst weaker original} $swaps {
        lappend forward $inst $weaker
        lappend back $inst $original
    }
    swap_all $forward
    if {[latest_sink] <= $limit} {
        return [expr {[llength $swaps] / 3}]
    }
    swap_all $back
    if {[llength $swaps] == 3} {
        return 0
    }
    set half [expr {[llength $swaps] / 6 * 3}]
    return [expr {[try_swaps [lrange $swaps 0 $half-1] $limit] + [try_swaps [lrange $swaps $half end] $limit]}]
}

# The next weaker master of a cell, past those that made its subtree
# earlier. A small cell with one flop is faster than a clkbuf_16 (0.21 against
# 0.27 ns at ss), so a leaf walks past the small buffers to the delay cells.
set balance_skip [dict create]
set balance_done [dict create]
proc next_weaker {inst master} {
    set next [dict get $::weaker $master]
    set narrow [between_trunks $inst]
    if {$narrow && ![is_delay_cell $inst] && ($next in $::narrow_masters || [is_delay_master $next])} {
        return ""
    }
    while {[dict exists $::balance_skip "[$inst getName] $next"] || ($narrow && $next in $::narrow_masters)} {
        if {![dict exists $::weaker $next]} {
            return ""
        }
        set next [dict get $::weaker $next]
    }
    return $next
}

# Delay cells can make a net feed buffers alone after the tree cell that
# drives it was weakened: a branch net whose clock gates all go behind delay
# cells becomes a trunk net. In run r49 the latest path ran through a clkbuf_2
# branch and a clkbuf_1 delay cell, both between two trunk nets by the end of
# the stage. Once the delay cells are in, every cell between two trunk nets
# takes the narrow rule again: a tree cell goes up to clkbuf_8, a delay cell on
# a narrow master too. The lite clock's matching cells, which no balancing
# touches, are clkbuf_8 from the tree stage. Returns the
# number of cells changed.
proc widen_narrow {} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clk_(core|lite)_(branch|tap|column|centre|delay|sink_delay)_} [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {!($master in $::narrow_masters || [is_delay_master $master]) || ![between_trunks $inst]} continue
        if {[is_delay_cell $inst] && $master ni $::narrow_masters} continue
        replace_cell [$inst getName] $::weakest_trunk_driver
        incr changed
    }
    return $changed
}

# The clock cells that a cell drives keep their own pins under their limits:
# a weaker branch passes a slower edge to its leaves, and in trial r59 an SRAM
# clock pin behind a clkbuf_1 leaf read 0.296 ns after the balancing, against
# the leaf limit of 0.20 ns, though no swap of the leaf itself had broken it.
proc driven_slew_ok {inst} {
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [clock_output $load] eq ""} continue
        if {![regexp {clkbuf|clkdlybuf|sdlclkp|buf_} [[$load getMaster] getName]]} continue
        if {[load_slew $load] > [slew_limit $load]} {
            return 0
        }
    }
    return 1
}

# A weakened cell or a delay cell keeps its subtree this far under the
# latest sink. The stage that balances on the global route sets it, since
# the incremental route and the repair after the balancing moved sinks that
# stood right at the latest up by 0.020 to 0.054 ns (runs r57 and r62).
set balance_latest_margin 0.0

proc balance_clock_tree {stages} {
    set ::balance_fall_time [sta::time_sta_ui [[sta::find_clock clk_core] time fall]]
    set stage_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            set stage gate
        } elseif {![regexp {^clk_(core|lite)_([a-z]+)_} [$inst getName] -> clock stage]} {
            continue
        }
        if {$stage in $stages} {
            dict lappend stage_cells $stage $inst
        }
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set latest [latest_sink]
        set swapped 0
        set skipped 0
        foreach stage $stages {
            if {![dict exists $stage_cells $stage]} continue
            set changed {}
            foreach inst [dict get $stage_cells $stage] {
                set master [[$inst getMaster] getName]
                if {![dict exists $::weaker $master] || [dict exists $::balance_done [$inst getName]]} continue
                set before [latest_below $inst]
                if {$before < $latest - $::balance_window} {
                    set next [next_weaker $inst $master]
                    if {$next eq ""} continue
                    replace_cell [$inst getName] $next
                    lappend changed $inst $master $before
                }
            }
            if {![llength $changed]} continue
            {*}$::balance_estimate
            set kept {}
            set restored 0
            foreach {inst master before} $changed {
                set after [latest_below $inst]
                if {[load_slew $inst] > [slew_limit $inst] || ![driven_slew_ok $inst] || $after > $latest - $::balance_latest_margin} {
                    dict set ::balance_done [$inst getName] 1
                    replace_cell [$inst getName] $master
                    incr restored
                } elseif {$after < $before - 0.001} {
                    dict set ::balance_skip "[$inst getName] [[$inst getMaster] getName]" 1
                    replace_cell [$inst getName] $master
                    incr skipped
                } else {
                    lappend kept $inst [[$inst getMaster] getName] $master
                }
            }
            {*}$::balance_estimate
            if {[latest_sink] > $latest + 0.005} {
                set back {}
                foreach {inst weaker original} $kept {
                    lappend back $inst $original
                }
                swap_all $back
                incr swapped [try_swaps $kept [expr {$latest + 0.005}]]
            } else {
                incr swapped [expr {[llength $kept] / 3}]
            }
        }
        puts "balance: pass $pass, latest sink [format %.3f $latest] ns, $swapped clock cells weakened, $skipped passed by"
        if {!$swapped && !$skipped} break
    }
}

# DELAY CELLS
# Weaker drives alone left the earliest sinks 0.54 ns or more ahead of the
# latest in runs r33 to r38: a one-flop clkbuf_16 leaf or the lockup latch's
# leaf gets no slower by a weaker drive within the register pins' transition
# limit. Each leaf cell or clock gate whose sinks all lie more than
# delay_window ahead of the latest sink gets a clkbuf_1 in series before its
# clock input, beside it, on the net of its branch. No trunk gets longer: the
# cell's new net runs a few microns to the leaf. A cell whose pins break the
# transition limit or that makes a sink the latest is taken out again, and
# balance_clock_tree then weakens the rest down the delay cells
# (clkdlybuf4s15_1 to clkdlybuf4s50_1) under the same rules as the tree.
# Before a leaf buffer on a trunk net the cell is a clkbuf_8, since a
# clkbuf_1 there stands between two trunk nets (narrow cells, above).
set delay_master sky130_fd_sc_hd__clkbuf_1

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# A trunk net feeds only clock buffers and takes the trunk rule, as in the
# tree stage.
proc assign_trunk_rule {net} {
    if {![feeds_buffers $net]} {
        return 0
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    return 1
}

proc remove_delay {inst} {
    set block [ord::get_db_block]
    set output_net [[$inst findITerm X] getNet]
    set input_net [[$inst findITerm A] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# A delay cell of the given master at a location, driven from input_net and
# driving the given pins from a new net.
proc add_delay_cell {master name input_net loads location} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$cell findITerm A] connect $input_net
    [$cell findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    return $cell
}

proc insert_delays {window {rule 0}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $::delay_master]
    set trunk_delay_master [$db findMaster $::weakest_trunk_driver]
    set latest [latest_sink]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clk_(core|lite)_leaf_} $name -> clock]} {
        } elseif {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            set clock core
        } else {
            continue
        }
        if {[latest_below $inst] < $latest - $window} {
            lappend candidates $inst $clock
        }
    }
    # A sink far ahead of the other sinks of its leaf: the lockup latch opens
    # on the falling edge, which the tree passes about 0.4 ns faster than the
    # rising one, so in runs r37 and r40 it sat 0.41 ns ahead of the flops on
    # its leaf and set the skew alone. It gets a clkdlybuf4s15_1 of its own,
    # between the leaf and its pin, under the register pins' transition limit.
    # The cell also delays the latch's closing edge, and a weaker one takes
    # the hold at its D pin below zero at ff_n40C_1v95_aged in the shift mode
    # (0.313 ns without a cell, 0.192 ns with this one, -0.028 ns with a
    # clkdlybuf4s50_1, on run r39's global route), so it is never weakened.
    set sink_candidates {}
    foreach clock {clk_core clk_lite} {
        foreach sink [flow::clock_sinks $clock] {
            lassign $sink pin edge
            set time [expr {[get_property $pin arrival_max_$edge] - ($edge eq "fall" ? $::balance_fall_time : 0.0)}]
            if {$time >= $latest - $window} continue
            set iterm [sta::sta_to_db_pin $pin]
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set leaf [$driver getInst]
            if {[lsearch -exact $candidates $leaf] >= 0} continue
            if {![regexp {^clk_(core|lite)_leaf_} [$leaf getName]] && ![string match *sdlclkp* [[$leaf getMaster] getName]]} continue
            lappend sink_candidates $iterm [string range $clock 4 end]
        }
    }
    set inserted {}
    set index 0
    foreach {inst clock} $candidates {
        while {[$block findInst clk_${clock}_delay_$index] ne "NULL"} {
            incr index
        }
        set input [clock_input $inst]
        set cell_master $master
        if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s[0-9]+|buf)_} [[$inst getMaster] getName]] &&
            [feeds_buffers [$input getNet]]} {
            set cell_master $trunk_delay_master
        }
        lappend inserted [add_delay_cell $cell_master clk_${clock}_delay_$index [$input getNet] [list $input] \
            [$inst getLocation]]
    }
    set index 0
    set sink_master [$db findMaster sky130_fd_sc_hd__clkdlybuf4s15_1]
    foreach {iterm clock} $sink_candidates {
        while {[$block findInst clk_${clock}_sink_delay_$index] ne "NULL"} {
            incr index
        }
        lappend inserted [add_delay_cell $sink_master clk_${clock}_sink_delay_$index [$iterm getNet] [list $iterm] \
            [[$iterm getInst] getLocation]]
    }
    global_connect
    puts "balance: [widen_narrow] cells between two trunk nets take the narrow rule again"
    {*}$::balance_estimate
    set kept {}
    set removed 0
    foreach cell $inserted {
        # The slower edge into a leaf also slows the leaf's own output, whose
        # register pins must stay under their limit: in run r39 an SRAM clock
        # pin behind a delay cell and a weakened leaf reached 0.252 ns.
        if {![driven_slew_ok $cell] || [load_slew $cell] > [slew_limit $cell] || [latest_below $cell] > $latest - $::balance_latest_margin} {
            remove_delay $cell
            incr removed
        } else {
            lappend kept $cell
        }
    }
    {*}$::balance_estimate

    # A delay cell comes out only when the latest sink lies below it. Taking
    # out cells also changes the estimate of their branch nets: in run r49,
    # with 31 cells out, the latest sink moved 0.003 ns, and taking out all
    # 375 others did not bring it back but left 0.498 ns of skew.
    # Each round takes out every cell with a sink past the limit: one cell a
    # round, as in trial r56, left the latest sink 0.054 ns late after eight.
    for {set round 0} {$round < 8 && [latest_sink] > $latest + 0.005} {incr round} {
        set now [latest_sink]
        set late {}
        foreach cell $kept {
            if {[latest_below $cell] > $latest + 0.005} {
                lappend late $cell
            }
        }
        if {![llength $late]} {
            puts [format "balance: the latest sink moved to %.3f ns, below none of the delay cells" $now]
            break
        }
        foreach cell $late {
            remove_delay $cell
            set kept [lsearch -all -inline -not -exact $kept $cell]
        }
        {*}$::balance_estimate
        puts "balance: [llength $late] delay cells above the latest sink taken out"
    }
    if {[latest_sink] > $latest + 0.005} {
        puts [format "balance: the latest sink stays at %.3f ns with the delay cells, against %.3f ns before them" \
            [latest_sink] $latest]
    }
    # A branch net whose only clock gate now sits behind a delay cell feeds
    # buffers alone and becomes a trunk net too.
    if {$rule} {
        foreach cell $kept {
            assign_trunk_rule [[$cell findITerm X] getNet]
            set input_net [[$cell findITerm A] getNet]
            if {[$input_net getNonDefaultRule] eq "NULL"} {
                assign_trunk_rule $input_net
            }
        }
    }
    puts "balance: [llength $kept] delay cells before leaf cells, clock gates and sinks more than $window ns ahead, $removed taken out"
    return $kept
}

# The register clock pin with the worst transition, with the cell that
# drives it, for the log.
proc worst_sink_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach clock {clk_core clk_lite} {
        foreach sink [flow::clock_sinks $clock] {
            set pin [lindex $sink 0]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
    }
    if {$worst_pin eq ""} {
        return "no register clock pin"
    }
    set driver [[[sta::sta_to_db_pin $worst_pin] getNet] getFirstOutput]
    set driver_text [expr {$driver eq "NULL" ? "no driver" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    return [format "%.3f ns at %s, driven by %s" $worst [get_full_name $worst_pin] $driver_text]
}

# Count and masters of the delay cells, for the reports.
proc report_delay_cells {path} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_(core|lite)_(sink_)?delay_} [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    set channel [open $path w]
    puts $channel "delay_cells [tcl::mathop::+ 0 {*}[dict values $counts]]"
    dict for {master count} $counts {
        puts $channel "delay_cell $master $count"
    }
    close $channel
}
