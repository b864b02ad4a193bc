source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

# VIEWS
# Hold is repaired at the fresh fast corner as well as the aged one, since
# the fresh cells are the faster.
set fresh_lib $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners slow fast fresh
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fresh $fresh_lib
foreach lib $sram_libs {
    foreach corner {slow fast fresh} {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/7_placed.odb
flow::apply_dont_use

flow::read_constraints $func_sdc
flow::set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set db [ord::get_db]
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set core [$db_block getCoreArea]

# LOGIC BAND
set core_cy [expr {([$core yMin] + [$core yMax]) / 2}]
set band_ly [$core yMin]
set band_uy [$core yMax]
foreach inst [flow::macros] {
    set box [$inst getBBox]
    if {[$box yMax] < $core_cy} {
        set band_ly [expr {max($band_ly, [$box yMax])}]
    } else {
        set band_uy [expr {min($band_uy, [$box yMin])}]
    }
}
set band_cx [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set band_cy [expr {($band_ly + $band_uy) / 2.0 / $dbu}]
set band_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set band_height [expr {double($band_uy - $band_ly) / $dbu}]
puts [format "cts: band centre (%.1f, %.1f), %.1f x %.1f um" $band_cx $band_cy $band_width $band_height]

# GROUPING
# Recursive bisection of {x y item} triples at the median of the longer side
# of their bounding box, until a group has at most size items and spans at
# most span um (half perimeter).
proc span_of {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc bisect {items size {span 1e9}} {
    if {[llength $items] <= 1 || ([llength $items] <= $size && [span_of $items] <= $span)} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $size $span] [bisect [lrange $sorted $half end] $size $span]]
}

proc centre {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc pin_location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# A clock cell at (x y) that drives the given input pins from a new net. The
# net is named after the cell with _out added: Verilog allows no net and
# instance of one name in a module.
proc clock_cell {master_name name location input_net loads} {
    global db db_block
    set inst [odb::dbInst_create $db_block [$db findMaster $master_name] $name]
    set net [odb::dbNet_create $db_block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    place_inst -name $name -location $location -status PLACED
    return $inst
}

# GATE SPLIT
# A gate with more than twelve flops, or whose flops the placer spread over
# more than 150 um, drives them late and with a clock slew near 0.5 ns. Such
# a gate is split by location until no part is larger: each copy has the
# same clock, enable and test enable. Every gate then moves to the centre of
# its flops.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_spread 150.0
set gate_size 12
set gates {}
foreach inst [$db_block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set split_count 0
foreach inst $gates {
    $inst swapMaster $gate_master
    set output [$inst findITerm GCLK]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    set groups [bisect [lmap iterm $loads {list {*}[pin_location $iterm] $iterm}] $gate_size $gate_spread]
    place_inst -name [$inst getName] -location [centre [lindex $groups 0]] -status PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $db_block $gate_master "[$inst getName]_split$index"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $db_block "[$inst getName]_split${index}_out"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach item $group {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $net
        }
        place_inst -name [$copy getName] -location [centre $group] -status PLACED
        lappend gates $copy
        incr split_count
        incr index
    }
}
global_connect
puts "cts: [llength $gates] clock gates at sdlclkp_4, $split_count of them copies"

# TREE
# Five stages after the port, each a clkbuf_16 but the last:
#   1. input buffers beside the clock pin, each driving six roots or fewer;
#   2. roots at the band's centre, one for every two taps of a region,
#      where a region is a quarter of the band's width and half its height;
#   3. taps, one for every eight branch buffers of a region within 500 um, at
#      their centre;
#   4. branch buffers, one for every twelve cells of the last stage within
#      250 um, at their centre;
#   5. the clock gates, and a clkbuf_4 for every sixteen ungated flops or SRAM
#      clock pins within 150 um, so that every sink is one cell below stage 4.
# clk_lite is built the same way, so both trees have equal depth.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set leaf_cell sky130_fd_sc_hd__clkbuf_4
set leaf_size 16
set leaf_span 150.0
set branch_size 12
set branch_span 250.0
set tap_size 8
set tap_span 500.0
set root_size 2
set input_size 6
set gate_cells {sky130_fd_sc_hd__sdlclkp_4}

proc region_of {location} {
    global band_cx band_cy band_width
    lassign $location x y
    set column [expr {max(0, min(3, int(floor(($x - $band_cx + $band_width / 2.0) / ($band_width / 4.0)))))}]
    return [expr {2 * $column + ($y >= $band_cy)}]
}

# One clock cell of the given master for each group of loads, at its centre
# or at a fixed location; returns {x y input_pin} of each cell.
proc fan_out {master prefix groups {location ""}} {
    global placeholder_net
    set cells {}
    set index 0
    foreach group $groups {
        set at [expr {$location eq "" ? [centre $group] : [list [lindex $location 0] [expr {[lindex $location 1] + 3.0 * $index}]]}]
        set inst [clock_cell $master ${prefix}_$index $at $placeholder_net [lmap item $group {lindex $item 2}]]
        lappend cells [list {*}$at [$inst findITerm A]]
        incr index
    }
    return $cells
}

set core_top [expr {double([$core yMax]) / $dbu}]
foreach clock {clk_core clk_lite} root_x [list [expr {$band_cx - 20.0}] [expr {$band_cx + 20.0}]] {
    set bterm [$db_block findBTerm $clock]
    set port_net [$bterm getNet]
    $port_net setSigType CLOCK
    set gated {}
    set ungated {}
    foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $gate_cells} {
            lappend gated [list {*}[pin_location $iterm] $iterm]
        } else {
            lappend ungated [list {*}[pin_location $iterm] $iterm]
        }
    }
    set placeholder_net [odb::dbNet_create $db_block ${clock}_unbuilt]

    # Stages 5 and 4, within each region
    set leaves [concat $gated [fan_out $leaf_cell ${clock}_leaf [bisect $ungated $leaf_size $leaf_span]]]
    set by_region [dict create]
    foreach item $leaves {
        dict lappend by_region [region_of [lrange $item 0 1]] $item
    }
    set roots {}
    dict for {region items} $by_region {
        set branches [fan_out $trunk_cell ${clock}_branch_$region [bisect $items $branch_size $branch_span]]
        set taps [fan_out $trunk_cell ${clock}_tap_$region [bisect $branches $tap_size $tap_span]]
        set root_groups [bisect $taps $root_size]
        lappend roots {*}[fan_out $trunk_cell ${clock}_root_$region $root_groups [list $root_x [expr {$band_cy - 30.0 + 8.0 * $region}]]]
        puts [format "cts: %s region %d has %d leaf cells, %d branches, %d taps, %d roots" $clock $region \
            [llength $items] [llength $branches] [llength $taps] [llength $root_groups]]
    }

    # Stage 1, driven by the port
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set inputs [fan_out $trunk_cell ${clock}_input [bisect $roots $input_size] [list $pin_x [expr {$core_top - 5.0}]]]
    foreach item $inputs {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $port_net
    }
    odb::dbNet_destroy $placeholder_net
    puts "cts: $clock has [llength $gated] gates, [llength $ungated] other sinks, [llength $inputs] input buffers"
}
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow::report_clock_insertion $report_dir/8_cts_built_insertion.txt
puts [exec cat $report_dir/8_cts_built_insertion.txt]

# CLOCK MATCH
# clk_lite reaches far fewer sinks than clk_core, so its stages are lighter.
# Delay cells between its pin and its input buffers bring its mean insertion
# delay up to that of clk_core.
set match_tolerance 0.1
set delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
for {set step 0} {$step < 8} {incr step} {
    set core_mean [lindex [flow::clock_insertion clk_core] 0]
    set lite_mean [lindex [flow::clock_insertion clk_lite] 0]
    puts [format "cts: mean insertion clk_core %.3f ns, clk_lite %.3f ns" $core_mean $lite_mean]
    if {$lite_mean > $core_mean - $match_tolerance} break
    set bterm [$db_block findBTerm clk_lite]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {$core_top - 12.0}]]
    insert_buffer -buffer_cell $delay_cell -net [[$bterm getNet] getName] -location $location \
        -buffer_name clk_lite_match_$step -net_name clk_lite_match_${step}_out
    estimate_parasitics -placement
}

# BALANCE
# A branch buffer, leaf buffer or gate whose every sink is clocked more than
# balance_window ahead of the latest sink takes the next weaker drive of its
# kind, down to a delay cell for a buffer, which delays its subtree, as long
# as its output slew stays under 0.45 ns and no sink becomes the latest. Branches are taken first, and below a weakened branch nothing else
# changes in the same pass. The stages above drive long wires and keep their
# drive.
set balance_window 0.5
set weaker {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}
set weakest_branch sky130_fd_sc_hd__clkdlybuf4s50_1
set balance_slew_limit 0.45

proc clock_output {inst} {
    foreach pin {X GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# The latest arrival at the sinks below a branch, leaf buffer or gate.
proc latest_below {inst} {
    set latest 0.0
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[clock_output $load] ne "" && [regexp {clkbuf|clkdlybuf|sdlclkp} [[$load getMaster] getName]]} {
            set latest [expr {max($latest, [latest_below $load])}]
        } else {
            set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

proc weaken {inst latest} {
    global db weaker balance_slew_limit
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] [dict get $weaker $master]
    set output [get_pins [$inst getName]/[[[clock_output $inst] getMTerm] getName]]
    if {[get_property $output slew_max] <= $balance_slew_limit && [latest_below $inst] <= $latest} {
        return 1
    }
    replace_cell [$inst getName] $master
    return 0
}

set branches {}
foreach inst [$db_block getInsts] {
    if {[string match clk_*_branch_* [$inst getName]]} {
        lappend branches $inst
    }
}
for {set pass 0} {$pass < 12} {incr pass} {
    set latest 0.0
    foreach clock {clk_core clk_lite} {
        set latest [expr {max($latest, [lindex [flow::clock_insertion $clock] 2])}]
    }
    set swapped 0
    foreach branch $branches {
        set master [[$branch getMaster] getName]
        if {[latest_below $branch] < $latest - $balance_window && $master ne $weakest_branch} {
            incr swapped [weaken $branch $latest]
            continue
        }
        foreach iterm [[[clock_output $branch] getNet] getITerms] {
            set leaf [$iterm getInst]
            if {[$iterm isOutputSignal] || ![dict exists $weaker [[$leaf getMaster] getName]]} continue
            if {[latest_below $leaf] < $latest - $balance_window} {
                incr swapped [weaken $leaf $latest]
            }
        }
    }
    estimate_parasitics -placement
    puts "cts: balance pass $pass, latest sink [format %.3f $latest] ns, $swapped clock cells weakened"
    if {!$swapped} break
}
flow::report_clock_insertion $report_dir/8_cts_balanced_insertion.txt
puts [exec cat $report_dir/8_cts_balanced_insertion.txt]

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# TRUNK RULE
# Every clock net from the port to the last buffer level is routed on met3
# and met4 at twice the width and twice the spacing. Leaf nets, which reach
# flops, clock gates and SRAM clock pins, keep the default rule.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {met3 met4} {
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {2.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunks 0
set leaves 0
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf|buf)_} [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    } else {
        incr leaves
    }
}
puts "cts: $trunks trunk nets on the double-width rule, $leaves leaf nets"

# TIMING REPAIR
# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built. Setup is repaired at the aged slow corner,
# hold at both fast corners.
set ::clock_tree_built 1
flow::read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
flow::check_supplies_connected
flow::save_stage 8_cts

# REPORTS
estimate_parasitics -placement
flow::report_clock_insertion $report_dir/8_cts_insertion.txt
set timing_report $report_dir/8_cts_timing.txt
tee -quiet -file $timing_report {report_tns -max}
tee -quiet -append -file $timing_report {report_wns -max}
foreach corner {slow fast fresh} {
    tee -quiet -append -file $timing_report "report_checks -path_delay max -corner $corner -format end"
    tee -quiet -append -file $timing_report "report_checks -path_delay min -corner $corner -format end"
}
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout}
tee -quiet -file $report_dir/8_cts_paths.txt {report_checks -path_delay max -corner slow -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $report_dir/8_cts_paths.txt {report_checks -path_delay min -corner fresh -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3}
puts [exec cat $report_dir/8_cts_insertion.txt $timing_report]

# PICTURE
save_image -resolution 6 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false} \
    $report_dir/8_cts.png
