source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/eco_lib.tcl

# CLOCK ECO
# One session of the repair stage (see eco.tcl), before its rounds: the
# routed tree of ECO_INPUT, timed on its extraction at the slow corner, is
# mended where it misses a clock cap by a little. It makes three kinds of
# change and no new tree:
#   1. the latest sinks' weakened clock cells take back the next stronger
#      drive, one cell at a time from the sink up, as long as the latest sink
#      gets earlier;
#   2. a register clock pin over its transition limit has the clock cell
#      that drives it, or the next one up, take back a stronger drive;
#   3. each leaf cell or clock gate whose sinks all lie more than the skew
#      target ahead of the latest sink gets a delay cell in series before it
#      (balance.tcl's insert_delays), which is then weakened down the delay
#      cells as long as no sink becomes the latest and the pins stay under
#      the transition limit.
# Hold is then checked at both fast corners on the paths to and from the
# registers behind every changed cell, and a data pin that misses takes a
# buffer. The changed and new cells move to legal places with every other
# cell locked, and each net whose pins changed loses its wire. The driver
# then routes the trunk nets among them alone on met3 and met4
# (eco_trunks.tcl) and the rest with the signals (eco_route.tcl).
#
# The status tells the driver only whether the database changed: "repaired"
# with 11_eco_clock.odb saved, or "none". Whether each target was met is
# written to 11_eco_clock.txt and the log, and a target can be short with
# either status.
set input $::env(ECO_INPUT)

# SESSION
# The flow's two corners and the fresh fast corner, for the hold check. The
# flow extracts rc max only, so every corner reads the same parasitics.
source $flow_dir/lionrock_spc/clock_estimate.tcl
open_corner_session $build_dir/$input.odb
set ::clock_tree_built 1
flow::read_constraints $func_sdc
set_propagated_clock [all_clocks]
flow::set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach corner {slow fast fresh} {
    read_spef -corner $corner $build_dir/$input.spef
}

# TARGETS
# The caps of 3.5 ns and 0.6 ns less 0.03 ns for the routes of the changed
# nets, and the tree's transition limit (balance.tcl). A register clock pin
# must stay under 150 ps at tt_025C_1v80. On sign-off's extraction of run r47
# the tt figure was at most 0.635 of the slow corner's on the register pins
# over 0.2 ns, so the limit at the slow corner is 0.236 ns, and 0.011 ns of
# that is left for the difference between the flow's extraction and
# sign-off's.
set latest_target 3.47
set skew_target 0.57
set balance_slew_limit 0.45
set balance_leaf_slew_limit 0.225
# The flow extracts rc max alone, and sign-off times the fast corners on rc
# min: on run r47's final database at ff_n40C_1v95, endpoint by endpoint, rc
# max read from 0.019 ns less to 0.056 ns more hold slack than sign-off's rc
# min. Hold behind the ECO's changes is therefore mended up to 0.06 ns.
set hold_target 0.06
set balance_estimate {}
source $flow_dir/lionrock_spc/balance.tcl
set balance_window $skew_target

proc eco::clock_figures {} {
    set all_min ""
    set all_max ""
    foreach clock {clk_core clk_lite} {
        lassign [flow::clock_insertion $clock] mean min max
        set all_min [expr {$all_min eq "" ? $min : min($all_min, $min)}]
        set all_max [expr {$all_max eq "" ? $max : max($all_max, $max)}]
    }
    return [list $all_min $all_max]
}

# The register clock pins over the limit at the slow corner, worst first, as
# pin and transition.
proc eco::pins_over {} {
    set over {}
    foreach clock {clk_core clk_lite} {
        foreach sink [flow::clock_sinks $clock] {
            set pin [lindex $sink 0]
            set slew [get_property $pin slew_max]
            if {$slew > $::balance_leaf_slew_limit} {
                lappend over [list $pin $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}

proc eco::worst_pin {} {
    set worst 0.0
    set worst_pin ""
    foreach clock {clk_core clk_lite} {
        foreach sink [flow::clock_sinks $clock] {
            set pin [lindex $sink 0]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    return [list $worst $worst_pin]
}

# Latest sink, skew, tree transition and register pins, as a dict.
proc eco::targets {tag} {
    global report_dir
    lassign [eco::clock_figures] min max
    report_tree_slew $report_dir/11_eco_clock_tree_slew_$tag.txt
    set channel [open $report_dir/11_eco_clock_tree_slew_$tag.txt r]
    set text [string trim [read $channel]]
    close $channel
    if {![regexp {^tree_slew_ns ([0-9.]+) ?(\S*)$} $text match tree_slew tree_pin]} {
        error "eco: 11_eco_clock_tree_slew_$tag.txt not understood: $text"
    }
    lassign [eco::worst_pin] pin_slew worst_pin
    return [dict create min $min max $max skew [expr {$max - $min}] tree_slew $tree_slew tree_pin $tree_pin \
        pin_slew $pin_slew worst_pin $worst_pin pins_over [llength [eco::pins_over]]]
}

proc eco::verdict {value limit} {
    if {$value <= $limit + 0.0005} {
        return met
    }
    return [format "short by %.3f ns" [expr {$value - $limit}]]
}

proc eco::verdict_lines {before after} {
    set rows [list \
        [list "latest sink" $::latest_target max "" ] \
        [list "skew" $::skew_target skew "" ] \
        [list "tree transition" $::balance_slew_limit tree_slew tree_pin] \
        [list "register clock pins" $::balance_leaf_slew_limit pin_slew worst_pin]]
    set lines [list [format "%-20s %9s %10s %10s  %-20s %s" target limit_ns before_ns after_ns verdict worst]]
    foreach row $rows {
        lassign $row label limit key where
        set note [expr {$where eq "" ? "" : [dict get $after $where]}]
        if {$key eq "pin_slew"} {
            set note "[dict get $before pins_over] pins over before, [dict get $after pins_over] after, worst $note"
        }
        lappend lines [format "%-20s %9.3f %10.3f %10.3f  %-20s %s" $label $limit [dict get $before $key] \
            [dict get $after $key] [eco::verdict [dict get $after $key] $limit] $note]
    }
    return $lines
}

# The pins of a net with their places and masters, to find the nets that the
# ECO changed.
proc eco::clock_net_signature {net} {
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

# Why the pins of a net differ between two signatures.
proc eco::signature_change {before after} {
    set old [dict create]
    foreach pin $before {
        if {[regexp {^([^@]+)@(.*)/([^/]+)$} $pin match term location master]} {
            dict set old $term [list $location $master]
        }
    }
    set reasons {}
    foreach pin $after {
        if {![regexp {^([^@]+)@(.*)/([^/]+)$} $pin match term location master]} continue
        if {![dict exists $old $term]} {
            set inst [file dirname $term]
            lappend reasons [expr {[dict exists $::old_masters $inst] ? "pin added $term" : "new cell $inst"}]
            continue
        }
        lassign [dict get $old $term] old_location old_master
        if {$old_master ne $master} {
            lappend reasons "master changed [file dirname $term] [string map {sky130_fd_sc_hd__ {}} $old_master]>[string map {sky130_fd_sc_hd__ {}} $master]"
        }
        if {$old_location ne $location} {
            lappend reasons "pin moved $term"
        }
        dict unset old $term
    }
    foreach term [dict keys $old] {
        lappend reasons "pin removed $term"
    }
    return [lmap reason $reasons {string map {\\ {}} $reason}]
}

# The clock cells on the path from a sink pin up to the port.
proc eco::path_cells {iterm} {
    set cells {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells $inst
        set iterm [clock_input $inst]
        if {$iterm eq "" || [$iterm getNet] eq "NULL"} break
    }
    return $cells
}

# The register instances below a clock cell, named as the timer names them
# (the database escapes the brackets of flattened names).
proc eco::registers_below {inst} {
    set found {}
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[clock_output $load] ne "" && [regexp {clkbuf|clkdlybuf|sdlclkp} [[$load getMaster] getName]]} {
            lappend found {*}[eco::registers_below $load]
        } else {
            lappend found [string map {\\ {}} [$load getName]]
        }
    }
    return $found
}

# REGISTER CLOCK PINS
# From the pin up, the first clock cell whose stronger drives lower the pin
# takes the first of them that does, and again while the pin stays over the
# limit. The delay cells differ little in their output edge, so a cell walks
# its stronger masters in turn before the next cell up is tried. A swap that
# makes a sink the latest beyond the target, or beyond where the latest sink
# already was, or that breaks the transition limit of the cell above, is
# taken back, and a pin that no cell brings under the limit
# is left to the report.
proc eco::mend_pins {} {
    global latest_target
    set mended {}
    set left {}
    foreach entry [eco::pins_over] {
        set pin [lindex $entry 0]
        set slew [get_property $pin slew_max]
        if {$slew <= $::balance_leaf_slew_limit} continue
        set limit [expr {max($latest_target, [latest_sink])}]
        set cells [eco::path_cells [sta::sta_to_db_pin $pin]]
        set index 0
        for {set step 0} {$step < 12 && $index < [llength $cells]} {incr step} {
            set inst [lindex $cells $index]
            set master [[$inst getMaster] getName]
            set trial $master
            set gained 0
            set upstream [lindex $cells [expr {$index + 1}]]
            if {$upstream ne ""} {
                set upstream_slew [expr {max([slew_limit $upstream], [load_slew $upstream])}]
            }
            while {[next_stronger $inst $trial] ne ""} {
                set trial [next_stronger $inst $trial]
                replace_cell [$inst getName] $trial
                set latest [latest_sink]
                if {$latest > $limit + 0.0005 || ($upstream ne "" && [load_slew $upstream] > $upstream_slew)} {
                    puts [format "eco: %s to %s taken back, latest sink %.3f ns" [$inst getName] $trial $latest]
                    break
                }
                if {[get_property $pin slew_max] < $slew - 0.001} {
                    set gained 1
                    break
                }
            }
            if {!$gained} {
                replace_cell [$inst getName] $master
                incr index
                continue
            }
            set now [get_property $pin slew_max]
            puts [format "eco: %s from %s to %s for %s, %.3f to %.3f ns" [$inst getName] $master $trial \
                [get_full_name $pin] $slew $now]
            set slew $now
            lappend mended $inst
            if {$now <= $::balance_leaf_slew_limit} break
        }
        if {[get_property $pin slew_max] > $::balance_leaf_slew_limit} {
            lappend left [get_full_name $pin]
        }
    }
    return [list $mended $left]
}

# HOLD
# The registers behind the changed cells are known only after the changes,
# so the figure before them comes from a scan of the whole design: each
# endpoint's five worst hold paths within 1 ns at a fast corner, as slack,
# start and end (the instance, or the port) and the endpoint pin.
proc eco::hold_paths {corner} {
    set found {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 5 -unique_paths_to_endpoint -slack_max 1.0] {
        set endpoint [get_property $path endpoint]
        lappend found [list [get_property $path slack] [eco::pin_owner [get_property $path startpoint]] \
            [eco::pin_owner $endpoint] $endpoint]
    }
    return $found
}

proc eco::pin_owner {pin} {
    set name [get_full_name $pin]
    return [expr {[string first / $name] < 0 ? $name : [file dirname $name]}]
}

# The worst slack among scanned paths that start or end at the given
# registers.
proc eco::hold_on {paths registers} {
    set worst ""
    foreach path $paths {
        lassign $path slack start end endpoint
        if {![dict exists $registers $start] && ![dict exists $registers $end]} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Every hold path from and to the given register instances: the worst slack
# and the endpoints under the target, by name.
proc eco::hold_exact {corner instances} {
    set worst ""
    set missed [dict create]
    foreach side {-from -to} {
        foreach path [find_timing_paths -path_delay min -corner $corner $side $instances -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        foreach path [find_timing_paths -path_delay min -corner $corner $side $instances -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max [expr {$::hold_target - 1e-6}]] {
            set endpoint [get_property $path endpoint]
            dict set missed [get_full_name $endpoint] $endpoint
        }
    }
    return [list $worst $missed]
}

proc eco::slack_text {slack} {
    if {$slack eq ""} {
        return none
    }
    return [format %.3f $slack]
}

proc eco::endpoint_slack {pin delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# A data pin that misses hold takes a buffer beside it, and then the delay
# cells in turn, until hold is met at both fast corners. A step that takes
# setup at the slow corner below zero goes back one step, and a buffer that
# meets nothing is taken out.
set hold_masters {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}

proc eco::hold_slack {pin} {
    return [expr {min([eco::endpoint_slack $pin min fast], [eco::endpoint_slack $pin min fresh])}]
}

proc eco::mend_hold {pin index} {
    global block hold_masters
    set label [get_full_name $pin]
    if {[string first / $label] < 0} {
        puts "eco: hold at the port $label is left to the report"
        return ""
    }
    set iterm [sta::sta_to_db_pin $pin]
    set input_net [$iterm getNet]
    set name eco_clock_hold_$index
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hold_masters 0]] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$cell findITerm A] connect $input_net
    [$cell findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    $cell setLocation {*}[[$iterm getInst] getLocation]
    $cell setPlacementStatus PLACED
    set kept ""
    foreach master $hold_masters {
        replace_cell $name $master
        if {[eco::endpoint_slack $pin max slow] < 0.0} break
        set kept $master
        if {[eco::hold_slack $pin] >= $::hold_target} break
    }
    if {$kept eq ""} {
        $iterm disconnect
        $iterm connect $input_net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        puts "eco: no buffer before $label keeps setup, hold left to the report"
        return ""
    }
    replace_cell $name $kept
    puts [format "eco: %s (%s) before %s, hold %.3f ns" $name $kept $label [eco::hold_slack $pin]]
    return $cell
}

proc eco::names {insts} {
    return [join [lmap inst $insts {string map {\\ {}} [$inst getName]}]]
}

# BEFORE
set before [eco::targets before]
flow::report_clock_insertion $report_dir/11_eco_clock_insertion_before.txt
puts [format "eco: clock tree on the routed wires: %.3f to %.3f ns, skew %.3f ns, tree transition %.3f ns, %d register clock pins over %.3f ns (worst %.3f ns)" \
    [dict get $before min] [dict get $before max] [dict get $before skew] [dict get $before tree_slew] \
    [dict get $before pins_over] $balance_leaf_slew_limit [dict get $before pin_slew]]

proc eco::write_report {before after lines} {
    global report_dir
    set channel [open $report_dir/11_eco_clock.txt w]
    foreach line [eco::verdict_lines $before $after] {
        puts $channel $line
        puts "eco: $line"
    }
    puts $channel ""
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

if {[dict get $before max] <= $latest_target && [dict get $before skew] <= $skew_target && [dict get $before pins_over] == 0} {
    puts "eco: the latest sink, the skew and the register clock pins are within their targets, no clock change"
    eco::write_report $before $before [list "status none" "changed nothing"]
    set channel [open $report_dir/11_eco_clock_trunk_nets.txt w]
    puts $channel "changed 0"
    close $channel
    eco::status none
    exit 0
}

# SNAPSHOT
# The global router routes every net that a swap touched, even one swapped
# and taken back, when the incremental route ends, and the net loses its
# detailed wire: in run r43's trial the tried drives on the path to its
# latest sink took the wires of four trunk nets and one leaf net whose pins
# never changed. So the wires and guides of the nets on the clock cells are
# kept here, and a net whose pins did not change gets them back.
set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [eco::clock_net_signature $net]
    }
}
set old_masters [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set kept_wires [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^clk_(core|lite)_} [$inst getName]] && ![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $kept_wires $name]} continue
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        set guides [eco::take_guides $net]
        eco::put_guides $net $guides
        dict set kept_wires $name [list [eco::wire_digest [$net getWire]] $copy $guides]
    }
}
set trunk_digests [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || $rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    dict set trunk_digests [$net getName] [expr {[$net getWire] eq "NULL" ? "none" : [eco::wire_digest [$net getWire]]}]
}
set hold_before [dict create]
foreach corner {fast fresh} {
    dict set hold_before $corner [eco::hold_paths $corner]
}
set balance_fall_time [sta::time_sta_ui [[sta::find_clock clk_core] time fall]]
global_route -start_incremental

# 1. LATEST SINKS
set resized {}
for {set step 0} {$step < 20} {incr step} {
    set latest [latest_sink]
    if {$latest <= $latest_target} break
    set late_pin ""
    foreach clock {clk_core clk_lite} {
        foreach sink [flow::clock_sinks $clock] {
            lassign $sink pin edge
            set time [expr {[get_property $pin arrival_max_$edge] - ($edge eq "fall" ? $balance_fall_time : 0.0)}]
            if {$time > $latest - 0.0005} {
                set late_pin $pin
            }
        }
    }
    set iterm [sta::sta_to_db_pin $late_pin]
    set gained 0
    foreach inst [eco::path_cells $iterm] {
        set master [[$inst getMaster] getName]
        set next [next_stronger $inst $master]
        if {$next eq ""} continue
        replace_cell [$inst getName] $next
        set now [latest_sink]
        if {$now < $latest - 0.002 && [load_slew $inst] <= [slew_limit $inst]} {
            puts [format "eco: %s from %s to %s, latest sink %.3f to %.3f ns" [$inst getName] $master \
                $next $latest $now]
            lappend resized $inst
            set gained 1
            break
        }
        replace_cell [$inst getName] $master
    }
    if {!$gained} {
        puts [format "eco: no stronger drive on the path to %s makes it earlier" [get_full_name $late_pin]]
        break
    }
}

# 2. REGISTER CLOCK PINS
lassign [eco::mend_pins] mended pins_left

# 3. EARLIEST SINKS
# The weakened delay cells slow the edge into their leaves, whose pins are
# not judged by the balancing, so the register pins are mended once more.
set delays [insert_delays $skew_target 1]
balance_clock_tree {delay leaf}
lassign [eco::mend_pins] mended_again pins_left
lappend mended {*}$mended_again

# 4. HOLD
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}
set registers [dict create]
dict for {name flag} $changed {
    set inst [$block findInst $name]
    if {[clock_output $inst] eq ""} continue
    foreach register [eco::registers_below $inst] {
        dict set registers $register 1
    }
}
set register_instances {}
foreach clock {clk_core clk_lite} {
    foreach sink [flow::clock_sinks $clock] {
        set pin [lindex $sink 0]
        if {[dict exists $registers [eco::pin_owner $pin]]} {
            lappend register_instances [$pin instance]
        }
    }
}
set hold_lines {}
set hold_cells {}
set missed [dict create]
set hold_figures [dict create]
foreach corner {fast fresh} {
    set worst_before [eco::hold_on [dict get $hold_before $corner] $registers]
    set worst_after [eco::hold_on [eco::hold_paths $corner] $registers]
    set exact {"" {}}
    if {[llength $register_instances]} {
        set exact [eco::hold_exact $corner $register_instances]
    }
    dict set hold_figures $corner [list $worst_before $worst_after [lindex $exact 0]]
    set missed [dict merge $missed [lindex $exact 1]]
}

# A buffer changes the parasitics of the net that it splits, so the other
# pins of that net are judged again, up to three times, and a pin that has
# had its buffer is not given another.
set index 0
set tried [dict create]
set pending $missed
for {set pass 0} {$pass < 3 && [dict size $pending]} {incr pass} {
    dict for {label pin} $pending {
        dict set tried $label 1
        set cell [eco::mend_hold $pin $index]
        if {$cell ne ""} {
            lappend hold_cells $cell
            incr index
        }
    }
    set pending [dict create]
    foreach corner {fast fresh} {
        dict for {label pin} [lindex [eco::hold_exact $corner $register_instances] 1] {
            if {![dict exists $tried $label]} {
                dict set pending $label $pin
                dict set missed $label $pin
            }
        }
    }
}
set hold_corners {fast ff_n40C_1v95_aged fresh ff_n40C_1v95}
lappend hold_lines [format "%-18s %10s %10s %14s %16s" corner before_ns after_ns after_all_ns after_repair_ns]
set left [dict create]
foreach corner {fast fresh} {
    lassign [dict get $hold_figures $corner] worst_before worst_after worst_exact
    set worst_repaired ""
    if {[llength $register_instances]} {
        lassign [eco::hold_exact $corner $register_instances] worst_repaired corner_left
        set left [dict merge $left $corner_left]
    }
    lappend hold_lines [format "%-18s %10s %10s %14s %16s" [dict get $hold_corners $corner] \
        [eco::slack_text $worst_before] [eco::slack_text $worst_after] [eco::slack_text $worst_exact] \
        [eco::slack_text $worst_repaired]]
}
set hold_left [dict size $left]
foreach line $hold_lines {
    puts "eco: hold $line"
}
puts "eco: hold on the paths of [dict size $registers] registers behind [dict size $changed] changed cells,\
    [dict size $missed] endpoints under $hold_target ns, [llength $hold_cells] buffers, $hold_left left"

# LEGALIZATION
# Only the new cells and those whose master changed move.
set movable [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        dict set movable $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [eco::clock_net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $report_dir/11_eco_clock_congestion.rpt

set restored {}
dict for {name kept} $kept_wires {
    lassign $kept digest copy guides
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ni $rerouted} {
        if {[$net getWire] eq "NULL" || [eco::wire_digest [$net getWire]] ne $digest} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            [odb::dbWire_create $net] append $copy
            eco::take_guides $net
            eco::put_guides $net $guides
            lappend restored $name
        }
        if {[eco::wire_digest [$net getWire]] ne $digest} {
            error "eco: the wire of $name did not come back"
        }
    }
    odb::dbWire_destroy $copy
}
puts "eco: [llength $restored] nets whose pins did not change got their wires back: $restored"

# TRUNK NETS
set trunk_lines {}
set trunk_kept 0
set trunk_lost {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || $rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    set name [$net getName]
    if {![dict exists $trunk_digests $name]} {
        lappend trunk_lines "$name new net: [join [eco::signature_change {} [eco::clock_net_signature $net]] {, }]"
        continue
    }
    if {$name in $rerouted} {
        lappend trunk_lines "$name [join [eco::signature_change [dict get $signatures $name] [eco::clock_net_signature $net]] {, }]"
        continue
    }
    set digest [expr {[$net getWire] eq "NULL" ? "none" : [eco::wire_digest [$net getWire]]}]
    if {$digest eq [dict get $trunk_digests $name]} {
        incr trunk_kept
    } else {
        lappend trunk_lost $name
    }
}
set channel [open $report_dir/11_eco_clock_trunk_nets.txt w]
puts $channel "# trunk nets (clock_trunk) that the clock ECO changed, with the reason"
foreach line $trunk_lines {
    puts $channel $line
}
puts $channel "changed [llength $trunk_lines]"
puts $channel "unchanged_wire $trunk_kept"
puts $channel "unchanged_pins_wire_differs [llength $trunk_lost] $trunk_lost"
set trunk_restored 0
foreach name $restored {
    if {[dict exists $trunk_digests $name]} {
        incr trunk_restored
    }
}
puts $channel "given_back_after_route $trunk_restored"
close $channel
puts "eco: [llength $trunk_lines] trunk nets changed, $trunk_kept trunk nets keep their wires exactly, [llength $trunk_lost] changed wire without a pin change"
if {[llength $trunk_lost]} {
    error "eco: trunk nets lost their wires with no pin changed: $trunk_lost"
}

# REPORTS
set after [eco::targets after]
flow::report_clock_insertion $report_dir/11_eco_clock_insertion_after.txt
report_delay_cells $report_dir/11_eco_clock_delay_cells.txt
set status [expr {[llength $rerouted] ? "repaired" : "none"}]
set lines [list \
    "status $status" \
    "resized for the latest sink [llength $resized] [eco::names $resized]" \
    "resized for the register pins [llength [lsort -unique $mended]] [eco::names [lsort -unique $mended]]" \
    "register pins left over the limit [llength $pins_left] $pins_left" \
    "delay cells [llength $delays]" \
    "cells moved or new [dict size $movable]" \
    "nets to route again [llength $rerouted]" \
    "nets given their wires back [llength $restored]" \
    "" \
    "hold on the paths from and to the [dict size $registers] registers behind the [dict size $changed] changed cells," \
    "on the rc max extraction at both fast corners. Before and after are from each endpoint's five worst paths" \
    "within 1 ns (none: no such path), after_all from every path, after_repair once the missed endpoints have" \
    "their buffers:" \
    {*}$hold_lines \
    "hold endpoints under $hold_target ns [dict size $missed], buffers [llength $hold_cells], left $hold_left"]
eco::write_report $before $after $lines

# A target that was met before the ECO and is short after it stops the
# stage, since nothing after the ECO times the tree again before sign-off.
# In trial r63 the narrow rule of a newer commit took 156 cells of an older
# tree to clkbuf_8 here, and the skew went from 0.494 ns, within its target,
# to 0.782 ns, over the cap, with the status "repaired".
set broken {}
foreach {label limit key} [list "latest sink" $latest_target max skew $skew_target skew \
        "tree transition" $balance_slew_limit tree_slew "register clock pins" $balance_leaf_slew_limit pin_slew] {
    if {[dict get $before $key] <= $limit + 0.0005 && [dict get $after $key] > $limit + 0.0005} {
        lappend broken [format "%s %.3f to %.3f ns against %.3f ns" $label [dict get $before $key] [dict get $after $key] $limit]
    }
}
if {[llength $broken]} {
    error "eco: the clock ECO broke targets that were met: [join $broken {; }]"
}
if {$status eq "none"} {
    eco::status none
    exit 0
}
global_connect
flow::save_stage 11_eco_clock
eco::status repaired
