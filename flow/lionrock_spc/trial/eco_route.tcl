source [file dirname [info script]]/../setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/eco_lib.tcl
source $flow_dir/lionrock_spc/trial/wire_shapes.tcl

# ROUTE AFTER THE REPAIR
# The router reads a stored trunk wire back at the layer's default width,
# finds spacing markers between the jogs of its own net and rips the trunk
# up (runs r06 and r09). So every trunk net that the repair left unchanged is
# held as a special net whose shapes stand as fixed metal, and only the nets
# that took a diode or a buffer are routed. The router rewrites a held net's
# wire when it saves its result, so each is put back from a copy and checked
# against its checksum.
flow::open_stage $::env(ECO_STAGE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

namespace eval eco {}

# Holds a net for the route: its shapes, at the width of the net's rule,
# become special wires, and its pins are taken off the net. The rule's
# double spacing is not drawn around the shapes: grown by 0.3 um a side, the
# trunks met 2,665 met3 spacing markers against wires of the first route, so
# new wires keep the default spacing from the trunks. With the pins left on
# a special net, the router stopped on a signal in dbITerm::setAccessPoint
# when it wrote its pin access back.
proc eco::hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net FIXED]
    set shapes 0
    foreach shape [wire::shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape kind layer x_min y_min x_max y_max
            odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max NONE
        }
        incr shapes
    }
    if {$shapes == 0} {
        error "eco: net [$net getName] has no routed shapes"
    }
    # The router reads the guides of special nets too and stops on those
    # that no longer reach a pin (DRT-0218), so they are set aside as well.
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        odb::delete_Rect $box
    }
    $net clearGuides
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    set copy [odb::dbWire_create [$net getBlock]]
    $copy append $wire
    $net setSpecial
    return [list [eco::wire_digest $wire] $guides $iterms $copy]
}

# A checksum over the opcodes and values of a wire, to show that a held wire
# came back as it was.
proc eco::wire_digest {wire} {
    set values {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend values [$wire getOpcode $index] [$wire getData $index]
    }
    return [list [llength $values] [zlib crc32 $values]]
}

proc eco::release_net {net held {reroute 0}} {
    lassign $held digest guides iterms copy
    $net destroySWires
    $net clearSpecial
    foreach iterm $iterms {
        $iterm connect $net
    }
    set restored 0
    if {[$net getWire] eq "NULL" || [eco::wire_digest [$net getWire]] ne $digest} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [odb::dbWire_create $net] append $copy
        set restored 1
    }
    odb::dbWire_destroy $copy
    if {[eco::wire_digest [$net getWire]] ne $digest} {
        error "eco: the held wire of [$net getName] did not come back"
    }
    if {$reroute} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach guide $guides {
        lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
        if {$via_layer eq "NULL"} {
            set via_layer $layer
        }
        set box [odb::new_Rect $x1 $y1 $x2 $y2]
        set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
        odb::delete_Rect $box
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $connected
    }
    return $restored
}

# HOLD
# Only here, since the antenna repair stopped on a signal in
# GlobalRouter::mergeSegments with the trunks held.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
    lappend held $net [eco::hold_net $net]
}
puts "eco: [expr {[llength $held] / 2}] trunk nets held"

# DETAILED ROUTE
# A marker against a held net's shape can never clear, and each stubborn
# round then takes over a minute on the whole die. So the route stops after
# 10 rounds. A held net named in a marker then loses its wire, and the route
# runs once more in a new session, where that net is routed with the rest.
# Given back with its wire, the trunk net clk_core_tap_5_54_out kept its
# met1 marker for 10 more rounds, and a second route in the same session
# stopped with DRT-0053 (updateGCWorker cannot find frNet in DRWorker).
proc eco::marker_nets {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no report $report"
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^violation type: } $text]
    set nets {}
    foreach {match sources} [regexp -all -inline -line {^\s+srcs: (.*)$} $text] {
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.+)$} $source match name] && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    return [list $count $nets]
}

set pass $::env(ECO_PASS)
set round $::env(ECO_MARKER_ROUND)
set report $report_dir/11_eco_${pass}_drc_$round.rpt
detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
lassign [eco::marker_nets $report] markers nets
puts "eco: route $pass.$round left $markers markers"

set rerouted 0
set restored 0
foreach {net held_wire} $held {
    set again [expr {$round == 0 && [$net getName] in $nets}]
    incr restored [eco::release_net $net $held_wire $again]
    if {$again} {
        puts "eco: [$net getName] is routed again"
        incr rerouted
    }
}
puts "eco: [expr {[llength $held] / 2}] trunk nets given back, $restored of them rewritten by the router and restored"

# The driver (eco.tcl) runs the route once more in a new session when a
# held net was given back without its wire. The antenna rule and the
# transitions are read again by the driver's next round.
global_connect
if {$rerouted} {
    flow::save_stage 11_eco_marker_$pass
    eco::status marker
} else {
    flow::check_supplies_connected
    flow::save_stage 11_eco_routed_$pass
    eco::status routed
}
