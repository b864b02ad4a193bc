source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source [file dirname [info script]]/wire_shapes.tcl
source [file dirname [info script]]/trunk_markers.tcl

# DETAILED ROUTE
# The trunks were routed alone on met3 and met4 (route_trunks.tcl). Here
# they stand as fixed metal while every other net is routed from the global
# route's guides, on met1 to met4; met5 carries only the power straps.
flow::open_stage 10_droute_trunks
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

namespace eval route {}

# Holds a routed net as fixed metal: its wire is set aside and its shapes
# become routing obstructions. A trunk segment or patch comes at the rule's
# width (0.6 um), and its obstruction is wider by the rule's spacing over
# the layer's (0.3 um a side), so that new wires keep the rule's 0.6 um from
# trunk metal. Grown by only 0.15 um in run r22, the obstructions let met4
# signals run on the next track, 0.47 um from the trunk, for 10,614 um, and
# the trunks' capacitance rose. Held as special nets instead, the trunks made
# the router stop on a signal 11 in updateDbAccessPoints after the route had
# finished.
proc route::hold_net {net} {
    set block [ord::get_db_block]
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    set obstructions {}
    foreach shape [wire::shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            foreach box [$via getBoxes] {
                lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lassign $shape kind layer x_min y_min x_max y_max
            set grow 0
            if {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
                }
            }
            lappend obstructions [odb::dbObstruction_create $block $layer \
                [expr {$x_min - $grow}] [expr {$y_min - $grow}] [expr {$x_max + $grow}] [expr {$y_max + $grow}]]
        }
    }
    if {![llength $obstructions]} {
        error "route: net [$net getName] has no routed shapes"
    }

    # A net without guides is left alone by the router
    set guides [route::take_guides $net]
    $wire detach
    return [list $wire $guides $obstructions]
}

proc route::release_net {net held} {
    lassign $held wire guides obstructions
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    $wire attach $net
    route::put_guides $net $guides
}

# Removes the guides of a net and returns them as plain lists.
proc route::take_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    return $guides
}

proc route::put_guides {net guides} {
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer box congested jumper connected
        set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $connected
    }
}

# TRUNK MARKERS
# The trunk pass ends with no marker on a trunk net, or stops (trunk::route_again).
set channel [open $report_dir/10_droute_trunks_passes.txt r]
set passes [split [string trim [read $channel]] \n]
close $channel
lassign [lindex $passes end] pass last_stage marker_nets
if {![string is integer -strict $marker_nets] || $marker_nets != 0} {
    error "route: the trunk pass ended with markers on trunk nets ([lindex $passes end])"
}
puts "route: no marker on a trunk net after the trunk pass and $pass routes again"

# HELD TRUNKS
# The trunk wires of route_trunks.tcl stand as fixed metal at their rule
# width while the other nets are routed.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    if {[$net getWire] eq "NULL"} {
        error "route: trunk net [$net getName] has no wire from the trunk pass"
    }
    lappend held $net [route::hold_net $net]
}
puts "route: [expr {[llength $held] / 2}] trunk nets held"

# SIGNAL ROUTE
# The count falls to a few dozen markers by the sixth iteration. The route
# ends ten iterations later, because a count still above zero by then has
# stalled and more iterations only move the same markers around.
detailed_route -output_drc $report_dir/10_droute_drc.rpt -verbose 1 -droute_end_iter 16

# A held trunk is an unnamed obstruction to the router, so a marker against
# it names no trunk (two Short markers against clk_core_input_5_out in trial
# r60 read "obstruction:"). Before the release, each held obstruction is kept
# with its net's name, and every marker against an obstruction is printed
# with the held trunks whose obstructions it touches on its layer.
set held_boxes {}
foreach {net kept} $held {
    foreach obstruction [lindex $kept 2] {
        set box [$obstruction getBBox]
        lappend held_boxes [list [$net getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach {net kept} $held {
    route::release_net $net $kept
}
set counts [trunk::write_markers $report_dir/10_droute_drc.rpt 10_droute]
set left [llength [trunk::read_markers 10_droute]]
puts "route: the signal route left $left markers, [dict get $counts trunk] of them on trunk nets"
set dbu [$block getDbUnitsPerMicron]
set against_held {}
foreach marker [trunk::read_markers 10_droute] {
    lassign $marker class type layer box trunks others
    set named {}
    if {[lsearch -exact $others obstruction:] >= 0} {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        foreach held_box $held_boxes {
            lassign $held_box name held_layer hx1 hy1 hx2 hy2
            if {$held_layer eq $layer && $hx1 <= $x2 && $hx2 >= $x1 && $hy1 <= $y2 && $hy2 >= $y1 && $name ni $named} {
                lappend named $name
            }
        }
        set what [expr {[llength $named] ? "the held trunk [join $named ,]" : "an obstruction of no held trunk"}]
        lappend against_held "$type on $layer at ([lindex $box 0], [lindex $box 1]) against $what"
    }
}
foreach line $against_held {
    puts "route: marker $line"
}
foreach marker [lrange [trunk::read_markers 10_droute] 0 9] {
    puts "route: marker [lrange $marker 1 end]"
}

# CHECKS
set antenna_count [check_antennas -report_file $report_dir/10_droute_antennas.txt]
puts "route: $antenna_count nets break the antenna rule"
if {!$left} {
    flow::save_stage 10_droute
} else {
    # SIGNAL MARKERS
    # The repair stage routes again only the nets that it changes, so a marker
    # left here would reach sign-off. The signal nets named in the markers lose
    # their wires and are routed again once, with every trunk held, in a session
    # of their own, since a second route in one session stopped with DRT-0053 in
    # run r18. Any marker left after it stops the stage. In trial r60 the four
    # markers sat at an SRAM's read data pin on met3. The antenna report above
    # is read before that route.
    set again {}
    foreach marker [trunk::read_markers 10_droute] {
        foreach name [lindex $marker 5] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || $name in $again} continue
            lappend again $name
        }
    }
    if {![llength $again]} {
        error "route: the signal route left $left markers on no signal net, listed in 10_droute_markers.txt[expr {[llength $against_held] ? "; [join $against_held {; }]" : ""}]"
    }
    foreach name $again {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "route: $name is routed again"
    }
    flow::save_stage 10_droute_signal
    set ::env(ECO_STAGE) 10_droute_signal
    set ::env(ECO_PASS) droute
    set ::env(ECO_MARKER_ROUND) 1
    set ::env(SESSION_STATUS) $build_dir/10_droute_signal.status
    file delete $::env(SESSION_STATUS)
    exec openroad -no_init -exit $flow_dir/lionrock_spc/eco_route.tcl >@ stdout 2>@ stderr
    set channel [open $::env(SESSION_STATUS) r]
    set status [string trim [read $channel]]
    close $channel
    if {$status ne "routed"} {
        error "route: the route of the marker nets wrote the status '$status'"
    }
    set markers [trunk::read_report $report_dir/11_eco_droute_drc_1.rpt]
    puts "route: the route of [llength $again] marker nets left [llength $markers] markers"
    if {[llength $markers]} {
        error "route: [llength $markers] markers left after the marker nets were routed again, in 11_eco_droute_drc_1.rpt[expr {[llength $against_held] ? "; before that route: [join $against_held {; }]" : ""}]"
    }
    file rename -force $build_dir/11_eco_routed_droute.odb $build_dir/10_droute.odb
    puts "flow: saved 10_droute.odb"
}
