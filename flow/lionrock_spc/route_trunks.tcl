source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/trunk_markers.tcl

# TREE GATE
# The gate of the tree plan, set beside the clock wire estimate, on the
# global route stage's reports.
source $flow_dir/lionrock_spc/clock_estimate.tcl
set plan $tree_gate
file delete $build_dir/trunk_hold_pins.txt
set misses {}
set channel [open $report_dir/9_groute_insertion.txt r]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {clk_core clk_lite}} {
        set sink_slew [lindex $line end]
        if {$sink_slew > [dict get $plan slew]} {
            lappend misses "[lindex $line 0] sink transition $sink_slew ns"
        }
    } elseif {[lindex $line 0] eq "all"} {
        lassign $line name all_min all_max skew
        if {$all_max > [dict get $plan latest]} {
            lappend misses "latest sink $all_max ns"
        }
        if {$skew > [dict get $plan skew]} {
            lappend misses "skew $skew ns"
        }
    }
}
close $channel
set channel [open $report_dir/9_groute_tree_slew.txt r]
set tree_slew [lindex [read $channel] 1]
close $channel
if {$tree_slew > [dict get $plan slew]} {
    lappend misses "tree transition $tree_slew ns"
}
# The same figures of clk_core on the saved guides, timed in a session of
# their own
set channel [open $report_dir/9_groute_saved_clock.txt r]
set saved [read $channel]
close $channel
if {![regexp -line {^insertion clk_core min (\S+) max (\S+) skew (\S+)$} $saved match saved_min saved_max saved_skew] ||
    ![regexp -line {^tree_slew_ns (\S+)} $saved match saved_slew]} {
    error "route: 9_groute_saved_clock.txt holds no insertion or tree transition"
}
foreach {figure value} [list latest $saved_max skew $saved_skew slew $saved_slew] {
    if {$value > [dict get $plan $figure]} {
        lappend misses "$figure $value ns on the saved guides"
    }
}
puts "route: tree on the global route: [exec cat $report_dir/9_groute_insertion.txt $report_dir/9_groute_tree_slew.txt]"
puts "route: on the saved guides: clk_core $saved_min to $saved_max ns, skew $saved_skew ns, tree transition $saved_slew ns"
# Every miss is written to the reports and stops the stage.
set channel [open $report_dir/10_droute_gate.txt w]
foreach miss $misses {
    puts $channel "miss $miss"
}
close $channel
if {[llength $misses]} {
    error "route: the tree misses its gate: [join $misses {, }]"
}

flow::open_stage 9_groute
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Guides of a net as plain lists, so that they can be set aside and put back
proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

proc restore_guides {net guides} {
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer box congested jumper connected
        set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $connected
    }
}

# RULE
# The global router gives up the trunk rule on a net to reduce congestion
# (GRT-0273, four nets in run r15, clk_core_root_3_11_out among them), and
# such a net would be routed on every layer at the default width. Every
# clock net that feeds only buffers and delay cells takes the rule back.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    error "route: no clock_trunk rule in the database"
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sky130_fd_sc_hd__diode_* $master]} continue
        incr loads
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s[0-9]+|buf)_} $master]} {
            set trunk 0
        }
    }
    if {$trunk && $loads} {
        $net setNonDefaultRule $trunk_rule
        puts "route: [$net getName] takes back the trunk rule"
    }
}

# TRUNK NETS
# Every other net loses its guides for this pass only, so that the router
# takes the trunks alone.
set trunks {}
set is_trunk [dict create]
set kept_guides [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunks $net
        dict set is_trunk $net 1
    }
    set guides [guide_list $net]
    if {[llength $guides]} {
        dict set kept_guides $net $guides
    }
}
if {![llength $trunks]} {
    error "route: no net on the clock_trunk rule"
}
dict for {net guides} $kept_guides {
    if {![dict exists $is_trunk $net]} {
        $net clearGuides
    }
}
puts "route: [llength $trunks] trunk nets routed alone"

# TRUNK GUIDES
# The router stops on a guide below its bottom layer (DRT-0155), and it
# joins guides only on neighbouring layers, so a li1 guide left at a pin
# below met3 guides is cut off (DRT-0218). Every trunk guide below met3
# moves up to met3, and the router patches the via stack down to each pin.
set met3 [$tech findLayer met3]
set lifted 0
foreach net $trunks {
    set guides {}
    foreach guide [dict get $kept_guides $net] {
        if {[[lindex $guide 0] getName] in {li1 met1 met2}} {
            lset guide 0 $met3
            incr lifted
        }
        lappend guides $guide
    }
    restore_guides $net $guides
}
puts "route: $lifted trunk guides lifted to met3"

# TRUNK ROUTE
# The detailed router takes its layer range from set_routing_layers. With
# met3 as the bottom layer the trunks cannot run planar met1 or met2 wire,
# and the cell pins on li1 are reached by via stacks. The trunks alone
# settle within a dozen iterations, and the last few markers then only move
# around for the rest of the default 64.
set pin_blockages [trunk::reserve_macro_pins]
set_routing_layers -signal $clock_layers -clock $clock_layers
detailed_route -output_drc $report_dir/10_droute_trunks_drc.rpt -verbose 1 -droute_end_iter 12
set_routing_layers -signal $signal_layers -clock $clock_layers
trunk::release_macro_pins $pin_blockages

# GUIDES BACK
dict for {net guides} $kept_guides {
    restore_guides $net $guides
}

set unrouted {}
foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "route: [llength $unrouted] trunk nets without a wire: [lrange $unrouted 0 9]"
}

# MARKERS
# No trunk net goes to the signal route with a marker on it: routed with the
# signals, the 64 marker nets of run r47 kept the rule's width but 19 of
# them took met1 and met2 wire at their pins (85 faults of the trunk check).
# The marker nets are routed alone again instead (trunk::route_again).
set counts [trunk::write_markers $report_dir/10_droute_trunks_drc.rpt 10_droute_trunks]
puts "route: the trunk pass left [dict get $counts trunk] markers on trunk nets"
flow::save_stage 10_droute_trunks
set last [trunk::route_again 10_droute_trunks]
if {$last ne "10_droute_trunks"} {
    file rename -force $build_dir/$last.odb $build_dir/10_droute_trunks.odb
    puts "route: $last saved as 10_droute_trunks.odb"
}
