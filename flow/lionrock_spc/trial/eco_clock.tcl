source [file dirname [info script]]/../setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/trial/eco_lib.tcl

# CLOCK ECO
# One session of the repair stage (see eco.tcl), before its rounds: the
# routed tree of ECO_INPUT, timed on its extraction at the slow corner, is
# mended where it misses a clock cap by a little. It makes two kinds of
# change and no new tree:
#   1. the latest sinks' weakened clock cells take back the next stronger
#      drive, one cell at a time from the sink up, as long as the latest sink
#      gets earlier;
#   2. each leaf cell or clock gate whose sinks all lie more than the skew
#      target ahead of the latest sink gets a delay cell in series before it
#      (balance.tcl's insert_delays), which is then weakened down the delay
#      cells as long as no sink becomes the latest and the pins stay under
#      the transition limit.
# The changed and new cells move to legal places with every other cell
# locked, and each net whose pins changed loses its wire. The driver then
# routes the trunk nets among them alone on met3 and met4 (eco_trunks.tcl)
# and the rest with the signals (eco_route.tcl), as for the antenna repair.
# With the tree within its targets the session changes nothing.
set input $::env(ECO_INPUT)
flow::open_stage $input
set ::clock_tree_built 1
flow::read_constraints $func_sdc
set_propagated_clock [all_clocks]
flow::set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
read_spef -corner slow $build_dir/$input.spef
source $flow_dir/lionrock_spc/trial/clock_estimate.tcl

# TARGETS
# The caps of 3.5 ns and 0.6 ns less 0.03 ns for the routes of the changed
# nets; the transition limits are the tree's (balance.tcl).
set latest_target 3.47
set skew_target 0.57
set balance_slew_limit 0.45
set balance_leaf_slew_limit 0.23
set balance_estimate {}
source $flow_dir/lionrock_spc/trial/balance.tcl
set balance_window $skew_target
set stronger [dict create]
dict for {master next} $weaker {
    dict set stronger $next $master
}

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

lassign [eco::clock_figures] before_min before_max
puts [format "eco: clock tree on the routed wires: %.3f to %.3f ns, skew %.3f ns" $before_min $before_max \
    [expr {$before_max - $before_min}]]
report_tree_slew $report_dir/11_eco_clock_tree_slew_before.txt
flow::report_clock_insertion $report_dir/11_eco_clock_insertion_before.txt

if {$before_max <= $latest_target && $before_max - $before_min <= $skew_target} {
    puts "eco: the tree is within 3.47 ns and 0.57 ns, no clock change"
    eco::status none
    exit 0
}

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
        if {![dict exists $stronger $master]} continue
        replace_cell [$inst getName] [dict get $stronger $master]
        set now [latest_sink]
        if {$now < $latest - 0.002 && [load_slew $inst] <= [slew_limit $inst]} {
            puts [format "eco: %s from %s to %s, latest sink %.3f to %.3f ns" [$inst getName] $master \
                [dict get $stronger $master] $latest $now]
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

# 2. EARLIEST SINKS
set delays [insert_delays $skew_target 1]
balance_clock_tree {delay leaf}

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

lassign [eco::clock_figures] after_min after_max
puts [format "eco: %d clock cells resized, %d delay cells, %d cells moved or new, %d nets to route again; on the old wires %.3f to %.3f ns, skew %.3f ns" \
    [llength $resized] [llength $delays] [dict size $movable] [llength $rerouted] $after_min $after_max [expr {$after_max - $after_min}]]
report_delay_cells $report_dir/11_eco_clock_delay_cells.txt
set channel [open $report_dir/11_eco_clock.txt w]
puts $channel [format "before %.3f %.3f skew %.3f" $before_min $before_max [expr {$before_max - $before_min}]]
puts $channel [format "after %.3f %.3f skew %.3f" $after_min $after_max [expr {$after_max - $after_min}]]
puts $channel "resized [llength $resized] [lmap inst $resized {$inst getName}]"
puts $channel "delays [llength $delays]"
puts $channel "rerouted [llength $rerouted]"
close $channel
if {![llength $rerouted]} {
    eco::status none
    exit 0
}
global_connect
flow::save_stage 11_eco_clock
eco::status repaired
