source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/eco_lib.tcl

# ROUTE AFTER THE REPAIR
# The router reads a stored trunk wire back at the layer's default width,
# finds spacing markers between the jogs of its own net and rips the trunk
# up (runs r06 and r09). So every trunk net is held as a special net whose
# shapes stand as fixed metal, and only the signal nets that took a diode or
# a buffer are routed. A trunk net that the repair changed was routed before
# this session on met3 and met4 alone (eco_trunks.tcl). The router rewrites a
# held net's wire when it saves its result, so each is put back from a copy
# and checked against its checksum.
flow::open_stage $::env(ECO_STAGE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# HOLD
# Only here, since the antenna repair stopped on a signal in
# GlobalRouter::mergeSegments with the trunks held.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] eq "NULL"} {
        error "eco: trunk net [$net getName] has no wire from the trunk route"
    }
    lappend held $net [eco::hold_net $net]
}
puts "eco: [expr {[llength $held] / 2}] trunk nets held"
set held [concat $held [eco::hold_access_nets {}]]

# DETAILED ROUTE
# A marker against a held net's shape can never clear, and each stubborn
# round then takes over a minute on the whole die. So the route stops after
# 10 rounds. A held net named in a marker then loses its wire, the driver
# routes it again on met3 and met4 (eco_trunks.tcl), and this route runs once
# more in a new session with every trunk held.
# Given back with its wire, the trunk net clk_core_tap_5_54_out kept its
# met1 marker for 10 more rounds, and a second route in the same session
# stopped with DRT-0053 (updateGCWorker cannot find frNet in DRWorker).
set pass $::env(ECO_PASS)
set round $::env(ECO_MARKER_ROUND)
set report $report_dir/11_eco_${pass}_drc_$round.rpt
eco::route_or_hold $report_dir/11_eco_${pass}_route_$round.log [list detailed_route -output_drc $report -verbose 1 -droute_end_iter 10]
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
puts "eco: [expr {[llength $held] / 2}] held nets given back, $restored of them rewritten by the router and restored"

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
