# Shared by the sessions of the repair stage (eco.tcl, eco_repair.tcl,
# eco_trunks.tcl, eco_route.tcl) and by the passes of the trunk route that
# follow the trunk pass.
source [file dirname [info script]]/wire_shapes.tcl
source [file dirname [info script]]/trunk_markers.tcl

namespace eval eco {}

# The status that a session leaves for its driver (eco.tcl, or
# trunk::route_again under SESSION_STATUS).
proc eco::status {text} {
    global build_dir
    set path [expr {[info exists ::env(SESSION_STATUS)] ? $::env(SESSION_STATUS) : "$build_dir/11_eco.status"}]
    set channel [open $path w]
    puts $channel $text
    close $channel
}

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
    set guides [eco::take_guides $net]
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
    eco::put_guides $net $guides
    return $restored
}

# Removes the guides of a net and returns them as plain lists, so that they
# can be put back.
proc eco::take_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        odb::delete_Rect $box
    }
    $net clearGuides
    return $guides
}

proc eco::put_guides {net guides} {
    $net clearGuides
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
}

# Markers of a router report and the nets that they name.
proc eco::marker_nets {report} {
    set markers [trunk::read_report $report]
    set nets {}
    foreach marker $markers {
        foreach source [lindex $marker 3] {
            if {[regexp {^net:(.+)$} $source match name] && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    return [list [llength $markers] $nets]
}

# PINS WITHOUT ACCESS
# The router stops with DRT-1231 when a routing window of an ECO route takes
# in a pin of a routed net whose access points all lie outside the window. In
# trial r64 the repair stage's trunk route stopped on the RESET_B pin of
# u_cross.rule[11].field_bank[0].bits[8], which runs 0.055 um over the line
# of the 6.9 um routing grid at x 2028.6 um, beside a VSS via stack, and in
# trial r71 the signal route after it stopped on the same pin once the trunk
# route held its net. The full signal route had routed that net. A session
# that stops so (eco::route_or_hold) names the pin in trunk_hold_pins.txt and
# writes the status no_access, and the driver runs it again (eco::session);
# each later trunk or signal route of the stage holds the net of every pin
# named there as fixed metal, as the trunks, while the net has a wire.
proc eco::hold_access_nets {skip} {
    global build_dir
    set block [ord::get_db_block]
    set held {}
    set path $build_dir/trunk_hold_pins.txt
    if {![file exists $path]} {
        return $held
    }
    set channel [open $path r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
        set slash [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $line [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL"} {
            error "eco: the pin $line to hold is no pin of the block"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $net in $skip} continue
        if {[$net getWire] eq "NULL"} {
            puts "eco: signal net [$net getName] of the pin $line has no wire and is routed"
            continue
        }
        lappend held $net [eco::hold_net $net]
        puts "eco: signal net [$net getName] of the pin $line held for the route"
    }
    return $held
}

# Runs the route COMMAND with its log in LOG. When it stops with DRT-1231,
# the pin goes to trunk_hold_pins.txt, the session writes the status
# no_access and ends; any other error stands.
proc eco::route_or_hold {log command} {
    global build_dir
    if {![catch {tee -file $log $command} message]} {
        return
    }
    set channel [open $log r]
    set text [read $channel]
    close $channel
    if {$message ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text match pin]} {
        error $message
    }
    set channel [open $build_dir/trunk_hold_pins.txt a]
    puts $channel $pin
    close $channel
    puts "eco: the pin $pin has no access point in a routing window; its net is held in the next session"
    eco::status no_access
    exit 0
}
