source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/trunk_markers.tcl

# ANTENNA ECO ON THE ROUTED DATABASE
# The repair stage (eco.tcl) guards a gate with diodes that repair_antennas
# places where it finds room, and the router then joins them as it likes. In
# run r78 it left one net over the rule: u_frame_in.beat_data[55] reached the
# SCD pin of u_frame_in.beat_data[61]$_DFF_P_ through 125 um of met1, and the
# three diodes that it had taken, 17 to 19 um from that pin, were joined
# through met2, so they did not guard the met1; a diode on the free site
# nearest the pin, tried on that database, was joined through met2 as well
# (ratio 557.25). This stage reads the antenna rule on the detailed wires of
# 11_eco and splits each net that still breaks it with a buffer, so that the
# gate pin is left on a short net (antenna_repair.tcl). Only the nets that
# the buffer changed are routed again, with every trunk held (eco_route.tcl).
# Each round reads the rule again on the new wires. The round that finds no
# miss, or the last, saves 11_antenna with its report; a miss left in the
# last round stays in that report and is judged by sign-off.
#
# This script only drives the sessions, each in an openroad of its own.
set antenna_rounds 3

namespace eval antenna {}

# Runs SCRIPT in a session of its own and returns the status that it wrote.
# A route that stops on a pin without access (status no_access, see
# eco::route_or_hold) runs again, at most trunk::access_tries times.
proc antenna::session {script} {
    global build_dir flow_dir
    set status_file $build_dir/11_antenna.status
    set ::env(SESSION_STATUS) $status_file
    for {set try 1} {1} {incr try} {
        file delete $status_file
        exec openroad -no_init -exit $flow_dir/lionrock_spc/$script >@ stdout 2>@ stderr
        if {![file exists $status_file]} {
            error "antenna: $script wrote no status"
        }
        set channel [open $status_file r]
        set status [string trim [read $channel]]
        close $channel
        if {$status ne "no_access"} {
            return $status
        }
        if {$try == $trunk::access_tries} {
            error "antenna: $script found a pin without access in each of $try sessions"
        }
    }
}

foreach path [glob -nocomplain $build_dir/11_antenna*.odb $build_dir/11_eco_routed_antenna_*.odb $build_dir/11_antenna.status] {
    file delete $path
}

set input 11_eco
for {set round 0} {$round <= $antenna_rounds} {incr round} {
    set ::env(ANTENNA_INPUT) $input
    set ::env(ANTENNA_PASS) $round
    set ::env(ANTENNA_LAST) [expr {$round == $antenna_rounds}]
    set status [antenna::session antenna_repair.tcl]
    puts "antenna: round $round: $status"
    if {$status eq "done"} {
        break
    }
    if {$status ne "repaired"} {
        error "antenna: antenna_repair.tcl wrote the status '$status'"
    }
    # Every trunk is held and none is routed again (marker round 1): a
    # marker left by the route stops the stage.
    set ::env(ECO_STAGE) 11_antenna_repaired_$round
    set ::env(ECO_PASS) antenna_$round
    set ::env(ECO_MARKER_ROUND) 1
    set status [antenna::session eco_route.tcl]
    if {$status ne "routed"} {
        error "antenna: eco_route.tcl wrote the status '$status'"
    }
    set markers [trunk::read_report $report_dir/11_eco_antenna_${round}_drc_1.rpt]
    if {[llength $markers]} {
        error "antenna: the route of round $round left [llength $markers] markers, in 11_eco_antenna_${round}_drc_1.rpt"
    }
    set input 11_eco_routed_antenna_$round
}
if {![file exists $build_dir/11_antenna.odb]} {
    error "antenna: no round saved 11_antenna.odb"
}
