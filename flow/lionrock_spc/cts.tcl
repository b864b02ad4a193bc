source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

# VIEWS
# Hold is repaired at the fresh fast corner as well as the aged one, since
# the fresh cells are the faster.
source $flow_dir/lionrock_spc/clock_estimate.tcl
open_corner_session $build_dir/7_placed.odb

flow::read_constraints $func_sdc
flow::set_wire_estimates
set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance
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
# Recursive bisection of {x y item} triples across the longer side of their
# bounding box into ceil(n / size) groups of nearly equal count, each of at
# most size items spanning at most span um (half perimeter). A cut at the
# median left groups of about half the size: 2,207 of r21's 3,172 clock gates
# drove one or two flops.
proc span_of {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc bisect {items size {span 1e9}} {
    set count [llength $items]
    if {$count <= 1 || ($count <= $size && [span_of $items] <= $span)} {
        return [list $items]
    }
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set cut [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
    return [concat [bisect [lrange $sorted 0 $cut-1] $size $span] [bisect [lrange $sorted $cut end] $size $span]]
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
# A clock gate drives its flops directly, so its load sets their clock pin
# transition. An sdlclkp_4 with eight flops reached 0.20 ns at tt_025C_1v80
# on routed wires, and one with five within 60 um stays near 0.13 ns (run
# r08). Larger gates are split by location: each copy has the same clock,
# enable and test enable, and moves to the centre of its flops.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_spread 60.0
set gate_size 5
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
# Six stages from the port to the sinks:
#   1. input buffers beside the clock pin, one for every three buffers of
#      stage 2;
#   2. at the band's centre, one buffer for every eight buffers of stage 3 in
#      an inner column of regions, or two in an outer one (a region is a
#      quarter of the band's width and half its height);
#   3. column buffers, one for every three taps of a region within 500 um,
#      each a third of the way from its column's point to its taps, so that
#      the buffers and their double-width wires do not crowd one spot. An
#      outer column's point lies a quarter of the way in toward the band's
#      centre: with 1.1 mm of trunk to the column's centre and the spread
#      beyond it, the centre buffers' far pins saw 0.53 to 0.59 ns in runs
#      r26 to r28;
#   4. taps, one for every five branches within 350 um, at their centre;
#   5. branches, one for every eight leaf cells within 150 um;
#   6. leaf cells: the clock gates, and a clkbuf_16 for every ten ungated
#      flops or SRAM clock pins within 100 um.
# Stages 1 and 2 form a symmetric spine, so every column is reached through
# wires of equal length. Stage 2 drives wires of up to 1.3 mm, where a buf_16
# is faster than a clkbuf_16. Stage 1 uses clkbuf_16, whose transition on
# those wires is within 0.01 ns of a buf_16's and whose input pin is 7.5 fF
# against 13.3 fF: the port's buf_4 drove six buf_16 inputs at 0.441 ns in
# run r47. clk_lite is built the same way, so both trees have equal depth.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set spine_cell sky130_fd_sc_hd__buf_16
set input_cell $trunk_cell
set column_cell $trunk_cell
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set leaf_size 10
set leaf_span 100.0
set branch_size 8
set branch_span 150.0
set tap_size 5
set tap_span 350.0
set column_size 3
set column_span 500.0
set column_pull 0.3
set outer_column_shift 0.25
set inner_centre_size 8
set outer_centre_size 2
set outer_centre_pull 0.25
set input_size 3
set gate_cells {sky130_fd_sc_hd__sdlclkp_4}

set band_lx [expr {$band_cx - $band_width / 2.0}]
proc column_centre {column} {
    global band_lx band_width
    return [expr {$band_lx + ($column + 0.5) * $band_width / 4.0}]
}

proc row_centre {row} {
    global band_cy band_height
    return [expr {$band_cy + ($row - 0.5) * $band_height / 2.0}]
}

proc region_of {location} {
    global band_lx band_cy band_width
    lassign $location x y
    set column [expr {max(0, min(3, int(floor(($x - $band_lx) / ($band_width / 4.0)))))}]
    return [expr {2 * $column + ($y >= $band_cy)}]
}

# Branches and taps stay inside the band, 10 um from the macro rows, so that
# no trunk net runs into the channels between the macro rows and the core's
# edge. There the SRAMs' port-0 pins crowd the tracks: in run r26 a column
# net to two taps in the north channel took a 4.6 mm detour on the global
# route, and r35's global route overflowed there. Only leaf nets, on the
# default rule, reach the sinks in the channels.
proc band_row_clamp {y} {
    global band_ly band_uy dbu
    return [expr {max($band_ly / double($dbu) + 10.0, min($band_uy / double($dbu) - 10.0, $y))}]
}

# A branch whose leaf cells include one beyond a macro row, over a macro,
# stands at the mouth of the nearest gap between that row's macros. The
# SRAMs block met1 to met4, so such a trunk runs around the macro in any
# case, and from a branch straight below the leaf its net crossed the macro
# in the tree stage's estimate only: in trial r61 the branch at (1886.0,
# 1471.5) um under the SRAM u_check.u_lim0 fed one leaf at (1886.0, 1909.4)
# um above it, 438 um apart on placement and about 900 um on the global
# route, and the incremental route after the balancing stopped on that net
# with GRT-0183 (heap underflow in the 3D maze route, which searches a
# window around the net's pins that held no way round the macro). 36 leaf
# cells of r61's tree stood so. From the gap, the net's pins span its
# route. Branches at one gap stand in a grid four wide, 15 um by 8 um
# apart, as at the spine (fan_out).
set macro_rows [dict create north {} south {}]
foreach inst [flow::macros] {
    set box [$inst getBBox]
    dict lappend macro_rows [expr {[$box yMax] < $core_cy ? "south" : "north"}] \
        [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set gap_min_width 20.0
set gap_capacity 6
set gap_use [dict create]
set gap_branches [dict create]

proc gap_location {group at} {
    global macro_rows band_ly band_uy dbu core gap_min_width gap_use gap_capacity
    set row ""
    set over {}
    foreach item $group {
        lassign $item x y
        foreach side {north south} {
            foreach box [dict get $macro_rows $side] {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && (($side eq "north" && $y > $y2) || ($side eq "south" && $y < $y1))} {
                    set row $side
                    lappend over $box
                }
            }
        }
    }
    if {$row eq ""} {
        return $at
    }
    # The free stretches of the row between the core's sides
    set free {}
    set from [expr {[$core xMin] / double($dbu)}]
    foreach box [lsort -real -index 0 [dict get $macro_rows $row]] {
        lassign $box x1 y1 x2 y2
        if {$x1 - $from >= $gap_min_width} {
            lappend free [list $from $x1]
        }
        set from [expr {max($from, $x2)}]
    }
    set core_rx [expr {[$core xMax] / double($dbu)}]
    if {$core_rx - $from >= $gap_min_width} {
        lappend free [list $from $core_rx]
    }
    if {![llength $free]} {
        error "cts: no gap of $gap_min_width um in the $row macro row"
    }
    # The nearer of the gaps beside the macros that the leaves stand over,
    # unless it already holds gap_capacity branches. With 11 branch trunks in
    # the middle north gap, where the input nets enter too, the global router
    # gave up the rule on eight of them and the diodes' incremental route
    # stopped with GRT-0232 (trial r65). A full gap sends a branch only to the
    # other side of its macro: sent on to any gap with room, two branches of
    # trial r66 went 1.4 mm west and their leaves' input reached 0.568 ns.
    lassign $at x y
    set choices {}
    foreach stretch $free {
        lassign $stretch lx ux
        set beside 0
        foreach box $over {
            if {abs($ux - [lindex $box 0]) < 0.01 || abs($lx - [lindex $box 2]) < 0.01} {
                set beside 1
            }
        }
        if {!$beside} continue
        set distance [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0.0)}]
        lappend choices [list $distance [expr {($lx + $ux) / 2.0}]]
    }
    if {![llength $choices]} {
        error "cts: no gap of $gap_min_width um beside the macros over the leaves at ($x, $y) um"
    }
    set choices [lsort -real -index 0 $choices]
    set gap_x [lindex $choices 0 1]
    foreach choice $choices {
        set key "$row [lindex $choice 1]"
        if {![dict exists $gap_use $key] || [dict get $gap_use $key] < $gap_capacity} {
            set gap_x [lindex $choice 1]
            break
        }
    }
    set key "$row $gap_x"
    set index [expr {[dict exists $gap_use $key] ? [dict get $gap_use $key] : 0}]
    dict set gap_use $key [expr {$index + 1}]
    set step [expr {$row eq "north" ? -8.0 : 8.0}]
    set new_x [expr {$gap_x + 15.0 * ($index % 4 - 1.5)}]
    set new_y [expr {[band_row_clamp $y] + $step * ($index / 4)}]
    puts [format "cts: branch for leaves beyond the %s row moves from (%.1f, %.1f) to the gap at (%.1f, %.1f) um" \
        $row $x $y $new_x $new_y]
    return [list $new_x $new_y]
}

# One clock cell of the given master for each group of loads, at its centre
# or around a fixed location; returns {x y input_pin} of each cell. Cells
# at one location stand in a grid four wide, 15 um by 8 um apart, so each
# trunk pin keeps room for its own via stack. With a pull, each cell stands
# that fraction of the way from the location to its group's centre.
proc fan_out {master prefix groups {location ""} {pull 0.0}} {
    global placeholder_net
    set cells {}
    set index 0
    foreach group $groups {
        if {$location eq ""} {
            set at [centre $group]
            if {[regexp {_(branch|tap)_} $prefix]} {
                set at [list [lindex $at 0] [band_row_clamp [lindex $at 1]]]
            }
            if {[regexp {_branch_} $prefix]} {
                set moved [gap_location $group $at]
                if {$moved ne $at} {
                    dict set ::gap_branches ${prefix}_$index 1
                }
                set at $moved
            }
        } elseif {$pull > 0.0} {
            lassign [centre $group] group_x group_y
            lassign $location x y
            set at [list [expr {$x + $pull * ($group_x - $x)}] [expr {$y + $pull * ($group_y - $y)}]]
        } else {
            set at [list [expr {[lindex $location 0] + 15.0 * ($index % 4 - 1.5)}] \
                [expr {[lindex $location 1] + 8.0 * ($index / 4)}]]
        }
        set inst [clock_cell $master ${prefix}_$index $at $placeholder_net [lmap item $group {lindex $item 2}]]
        lappend cells [list {*}$at [$inst findITerm A]]
        incr index
    }
    return $cells
}

set core_top [expr {double([$core yMax]) / $dbu}]
foreach clock {clk_core clk_lite} offset {-40.0 40.0} input_depth {8.0 32.0} {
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

    # Stages 6 to 3, within each region
    set leaves [concat $gated [fan_out $leaf_cell ${clock}_leaf [bisect $ungated $leaf_size $leaf_span]]]
    set by_region [dict create]
    foreach item $leaves {
        dict lappend by_region [region_of [lrange $item 0 1]] $item
    }
    set by_column [dict create]
    foreach region [lsort -integer [dict keys $by_region]] {
        set items [dict get $by_region $region]
        set column [expr {$region / 2}]
        set x [expr {[column_centre $column] + $offset}]
        if {$column in {0 3}} {
            set x [expr {$x + $outer_column_shift * ($band_cx - $x)}]
        }
        set branches [fan_out $trunk_cell ${clock}_branch_$region [bisect $items $branch_size $branch_span]]

        # A branch at a gap drives a trunk of 500 to 800 um round the macro
        # to its leaves, about 0.2 ns slower than a branch in the band, and
        # in run r62 such a leaf was the latest sink of the tree stage
        # (3.198 ns), to which the balancing then slowed every other path.
        # The column buffer drives it directly, a tap stage earlier, and the
        # balancing delays it like any other early path.
        set near {}
        set far {}
        foreach item $branches {
            if {[dict exists $gap_branches [[[lindex $item 2] getInst] getName]]} {
                lappend far $item
            } else {
                lappend near $item
            }
        }
        set taps [expr {[llength $near] ? [fan_out $trunk_cell ${clock}_tap_$region [bisect $near $tap_size $tap_span]] : {}}]
        set buffers [fan_out $column_cell ${clock}_column_$region [bisect [concat $taps $far] $column_size $column_span] \
            [list $x [expr {$band_cy - 6.0}]] $column_pull]
        dict lappend by_column $column {*}$buffers
        puts [format "cts: %s region %d has %d leaf cells, %d branches (%d at gaps), %d taps, %d column buffers" $clock \
            $region [llength $items] [llength $branches] [llength $far] [llength $taps] [llength $buffers]]
    }

    # Stage 2, the spine. The buffers of the inner columns stand at the
    # spine's point, those of each outer column a quarter of the way from it
    # toward their column buffers, so that the input nets carry part of the
    # length. With all of them at the spine, the centre nets to the outer
    # columns were the tree's worst pins on the global route (0.507 ns in run
    # r37). A quarter of the way out, the worst was 0.458 ns, at an outer
    # centre buffer's input (run r40); half of the way out put 0.543 ns there
    # already at the tree stage (run r41).
    set spine [list [expr {$band_cx + $offset}] [expr {$band_cy - 6.0}]]
    set centre_sets {}
    dict for {column buffers} $by_column {
        set size [expr {$column in {0 3} ? $outer_centre_size : $inner_centre_size}]
        set groups {}
        for {set first 0} {$first < [llength $buffers]} {incr first $size} {
            lappend groups [lrange $buffers $first [expr {$first + $size - 1}]]
        }
        dict lappend centre_sets [expr {$column in {0 3} ? "outer_$column" : "inner"}] {*}$groups
    }
    set centre_classes {}
    if {$outer_centre_pull > 0.0} {
        dict for {class groups} $centre_sets {
            if {$class eq "inner"} {
                lappend centre_classes [fan_out $spine_cell ${clock}_centre $groups $spine]
            } else {
                lappend centre_classes [fan_out $spine_cell ${clock}_centre_[string map {_ ""} $class] $groups \
                    $spine $outer_centre_pull]
            }
        }
    } else {
        # All at the spine's point, in one grid
        set all_groups [concat {*}[dict values $centre_sets]]
        set cells [fan_out $spine_cell ${clock}_centre $all_groups $spine]
        set first 0
        dict for {class groups} $centre_sets {
            lappend centre_classes [lrange $cells $first [expr {$first + [llength $groups] - 1}]]
            incr first [llength $groups]
        }
    }
    set centres [concat {*}$centre_classes]

    # Stage 1, driven by the port. With the outer centre buffers pulled out,
    # each input buffer drives centre buffers of one class, so that its net
    # runs to one place. A class is split into groups of nearly equal size:
    # in run r47 an input buffer with four outer centre buffers gave them
    # 0.472 ns at sign-off, one with two 0.386 ns.
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set input_groups {}
    if {$outer_centre_pull == 0.0} {
        set centre_classes [list $centres]
    }
    foreach class_centres $centre_classes {
        set count [llength $class_centres]
        set groups [expr {($count + $input_size - 1) / $input_size}]
        for {set group 0} {$group < $groups} {incr group} {
            lappend input_groups [lrange $class_centres [expr {$group * $count / $groups}] \
                [expr {($group + 1) * $count / $groups - 1}]]
        }
    }
    set inputs [fan_out $input_cell ${clock}_input $input_groups [list $pin_x [expr {$core_top - $input_depth}]]]
    foreach item $inputs {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $port_net
    }
    odb::dbNet_destroy $placeholder_net
    puts "cts: $clock has [llength $gated] gates, [llength $ungated] other sinks, [llength $centres] centre buffers"
}
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow::report_clock_insertion $report_dir/8_cts_built_insertion.txt
puts [exec cat $report_dir/8_cts_built_insertion.txt]

# CLOCK MATCH
# clk_lite reaches far fewer sinks than clk_core, so its stages are lighter.
# Buffers between its pin and its input buffer bring its mean insertion
# delay up to that of clk_core. They stand between two trunk nets, so they
# are clkbuf_8, the weakest drive there (narrow cells, in the balancing).
set match_tolerance 0.1
set delay_cell sky130_fd_sc_hd__clkbuf_8
for {set step 0} {$step < 8} {incr step} {
    set core_mean [lindex [flow::clock_insertion clk_core] 0]
    set lite_mean [lindex [flow::clock_insertion clk_lite] 0]
    puts [format "cts: mean insertion clk_core %.3f ns, clk_lite %.3f ns" $core_mean $lite_mean]
    if {$lite_mean > $core_mean - $match_tolerance} break
    set bterm [$db_block findBTerm clk_lite]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {$core_top - 20.0}]]
    insert_buffer -buffer_cell $delay_cell -net [[$bterm getNet] getName] -location $location \
        -buffer_name clk_lite_match_$step -net_name clk_lite_match_${step}_out
    estimate_parasitics -placement
}

# BALANCE
# Stage by stage, a clock cell whose every sink is clocked more than
# balance_window ahead of the latest sink takes the next weaker drive, down
# to a delay cell, which delays its subtree, as long as the transition at
# the pins that it drives stays under the limit and no sink becomes the
# latest. Leaf cells and clock gates take part too, under the register clock
# pins' own limit: in run r27's tree the earliest sinks sat behind clkbuf_16
# leaves with one flop (0.27 ns), against 0.41 ns for a gate with five.
set balance_window 0.25
set balance_slew_limit 0.45
set balance_leaf_slew_limit 0.20
set balance_estimate {estimate_parasitics -placement}
source $flow_dir/lionrock_spc/balance.tcl
balance_clock_tree {branch tap column centre gate leaf}
set delay_window 0.30
insert_delays $delay_window
balance_clock_tree {delay leaf}
report_delay_cells $report_dir/8_cts_delay_cells.txt

flow::report_clock_insertion $report_dir/8_cts_balanced_insertion.txt
report_tree_slew $report_dir/8_cts_balanced_tree_slew.txt
puts [exec cat $report_dir/8_cts_balanced_insertion.txt]

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# TRUNK RULE
# Every clock net from the port to the last buffer level is routed on met3
# and met4 at twice the width and twice the spacing. Leaf nets, which reach
# flops, clock gates and SRAM clock pins, keep the default rule. The delay
# cells that balancing leaves in the tree are buffers too (clkdlybuf4s25_1):
# matched as clkdlybuf_ only, 38 nets into them kept the default rule in run
# r13.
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
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s[0-9]+|buf)_} [[[$iterm getInst] getMaster] getName]]} {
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
