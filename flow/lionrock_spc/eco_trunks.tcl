source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/eco_lib.tcl

# TRUNK ROUTE AFTER THE REPAIR
# A trunk net that the repair changed (an antenna diode, or a marker of the
# signal route) has lost its wire. Routed with the signals it took met1 and
# met2 wire at its pins and along its run: 10 trunk nets took diodes in run
# r22 and all of them failed the trunk check. Here those nets are routed
# alone under the settings of the trunk pass (route_trunks.tcl), before the
# signal route, which then holds them with the other trunks. The same
# session routes the marker nets again after the trunk pass and after each
# trunk route here (trunk::route_again).
flow::open_stage $::env(ECO_STAGE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# AGAIN
# A pass of trunk::route_again first takes the wire off every trunk net
# named in a trunk-class marker of the stage that it reads.
if {[info exists ::env(TRUNK_MARKERS)]} {
    trunk::clear_signals $::env(TRUNK_MARKERS)
    trunk::clear_signals $::env(TRUNK_MARKERS) trunk
    set cells [concat [trunk::clear_straps $::env(TRUNK_MARKERS)] [trunk::flip_cells $::env(TRUNK_MARKERS)]]
    foreach name [concat [trunk::marker_nets $::env(TRUNK_MARKERS)] $cells] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "trunks: marker net $name is no net of the block"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    if {[$net getWire] eq "NULL"} {
        lappend changed $net
    }
}
if {![llength $changed]} {
    puts "eco: no trunk net to route"
    eco::status none
    exit 0
}
foreach net $changed {
    puts "eco: trunk net [$net getName] is routed on met3 and met4"
}

# HOLD
# The other trunk nets stand as fixed metal (eco::hold_net). Every signal
# net loses its guides for this session, so that the router leaves it
# alone: a routed net keeps its wire, and a net that the repair changed
# waits for the signal route.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    lappend held $net [eco::hold_net $net]
}
puts "eco: [expr {[llength $held] / 2}] trunk nets held"

# PINS WITHOUT ACCESS
# The nets of pins that stopped an earlier session (eco::hold_access_nets).
set held [concat $held [eco::hold_access_nets $changed]]

set kept_guides [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $changed} continue
    set guides [eco::take_guides $net]
    if {[llength $guides]} {
        dict set kept_guides $net $guides
    }
}
puts "eco: guides of [dict size $kept_guides] signal nets set aside"

# TRUNK GUIDES
# Guides below met3 move up to met3, as in the trunk pass, since the router
# stops on a guide below its bottom layer (DRT-0155).
set met3 [$tech findLayer met3]
set trunk_guides [dict create]
set lifted 0
foreach net $changed {
    set guides [eco::take_guides $net]
    dict set trunk_guides $net $guides
    set raised {}
    foreach guide $guides {
        if {[[lindex $guide 0] getName] in {li1 met1 met2}} {
            lset guide 0 $met3
            incr lifted
        }
        lappend raised $guide
    }
    eco::put_guides $net $raised
}
puts "eco: $lifted trunk guides lifted to met3"

# DETAILED ROUTE
# Markers against the wire of a routed signal are left to the signal route
# that follows, which moves the signal wires with every trunk held (1,463 in
# trial r25, nearly all on met3 beside held trunks, and none after the
# signal route). Every other marker on a trunk net is sorted out after the
# release and sends its nets to trunk::route_again.
set pass $::env(ECO_PASS)
set stage $::env(ECO_TRUNK_STAGE)
set report $report_dir/${stage}_drc.rpt
set pin_blockages [trunk::reserve_macro_pins]
set_routing_layers -signal $clock_layers -clock $clock_layers
eco::route_or_hold $report_dir/${stage}_route.log [list detailed_route -output_drc $report -verbose 1 -droute_end_iter 12]
set_routing_layers -signal $signal_layers -clock $clock_layers
trunk::release_macro_pins $pin_blockages

# RELEASE
set restored 0
foreach {net held_wire} $held {
    incr restored [eco::release_net $net $held_wire]
}
puts "eco: [expr {[llength $held] / 2}] held nets given back, $restored of them rewritten by the router and restored"
dict for {net guides} $kept_guides {
    eco::put_guides $net $guides
}
dict for {net guides} $trunk_guides {
    eco::put_guides $net $guides
}

set unrouted {}
foreach net $changed {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] trunk nets without a wire: [lrange $unrouted 0 9]"
}

set counts [trunk::write_markers $report $stage]
puts "trunks: $pass left [dict get $counts trunk] markers for a trunk route, [dict get $counts signal] for the signal route, [dict get $counts other] on no trunk"

global_connect
flow::save_stage $stage
eco::status routed
