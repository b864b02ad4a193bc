source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/trunk_markers.tcl

# REPAIR AFTER ROUTING
# The last antenna and transition misses show only on the detailed wires:
# run r13 left 98 antenna nets (13 on the global route) and one SRAM input
# at 0.774 ns (0.58 ns at worst on the global route). This stage repairs them
# on the routed database and routes again only what changed.
#
# The stage runs in rounds. Each round extracts the routed database, reads
# its antenna and transition misses on the detailed wires and repairs them
# (eco_repair.tcl), and then routes what changed: the trunk nets alone on
# met3 and met4 (eco_trunks.tcl), then the signal nets (eco_route.tcl). The
# next round reads the result again, so that a net that the route changed is
# judged on its new wires: one round in run r18 left 5 signal nets over the
# antenna rule, 3 of them made by the route itself, and in run r17 a buf_2
# net that took a diode read 0.98 ns after the route. The round that finds
# nothing to repair, or the last one, saves 11_eco with its reports. A clock
# ECO comes first (see below).
#
# This script only drives the sessions. Each runs in an openroad of its own
# and exits before the next one starts, so that no two databases are held
# at once.
set eco_rounds 3

namespace eval eco {}

# A session's script
proc eco::script {name} {
    global flow_dir
    return $flow_dir/lionrock_spc/$name
}

# Runs one session and returns the status that it wrote.
# A session that stops on a pin without access (status no_access, see
# eco::route_or_hold) runs again, at most trunk::access_tries times.
proc eco::session {script} {
    global build_dir flow_dir
    set status_file $build_dir/11_eco.status
    for {set try 1} {1} {incr try} {
        file delete $status_file
        exec openroad -no_init -exit [eco::script $script] >@ stdout 2>@ stderr
        if {![file exists $status_file]} {
            error "eco: $script wrote no status"
        }
        set channel [open $status_file r]
        set status [string trim [read $channel]]
        close $channel
        if {$status ne "no_access"} {
            return $status
        }
        if {$try == $trunk::access_tries} {
            error "eco: $script found a pin without access in each of $try sessions"
        }
    }
}

# Routes the trunk nets without a wire in STAGE, and again those with a
# marker on them, and returns the stage that the signal route reads.
proc eco::route_trunks {stage output} {
    set ::env(ECO_STAGE) $stage
    set ::env(ECO_TRUNK_STAGE) $output
    set status [eco::session eco_trunks.tcl]
    if {$status eq "none"} {
        return $stage
    }
    if {$status ne "routed"} {
        error "eco: eco_trunks.tcl wrote the status '$status'"
    }
    return [trunk::route_again $output]
}

# The signal route's last session must leave no marker, since the next
# round routes only what its repair changes.
proc eco::check_route {pass round} {
    global report_dir
    set markers [trunk::read_report $report_dir/11_eco_${pass}_drc_$round.rpt]
    if {[llength $markers]} {
        set places {}
        foreach marker [lrange $markers 0 9] {
            lassign $marker type layer box sources
            lappend places "$type on $layer at ([lindex $box 0], [lindex $box 1]) [join $sources ,]"
        }
        error "eco: the signal route $pass.$round left [llength $markers] markers: [join $places {; }]"
    }
}

# The intermediate databases of an earlier run are removed, so that a
# stale one is never read.
foreach path [glob -nocomplain $build_dir/11_eco*.odb $build_dir/11_eco*.spef $build_dir/11_eco.status $build_dir/trunk_hold_pins.txt] {
    file delete $path
}

# CLOCK ECO
# Before the rounds, the routed tree is timed on its extraction and mended
# where it misses a clock cap by a little (eco_clock.tcl). The trunk nets
# that it changed are routed alone on met3 and met4 and the rest with the
# signals, and the rounds start from that route.
set input 10_droute
set ::env(EXTRACT_STAGE) $input
exec openroad -no_init -exit [eco::script extract.tcl] >@ stdout 2>@ stderr
set ::env(ECO_INPUT) $input
set status [eco::session eco_clock.tcl]
puts "eco: clock: $status"
if {$status eq "repaired"} {
    set ::env(ECO_PASS) clock
    set ::env(ECO_STAGE) [eco::route_trunks 11_eco_clock 11_eco_clock_trunks]
    set ::env(ECO_MARKER_ROUND) 0
    set status [eco::session eco_route.tcl]
    if {$status eq "marker"} {
        set ::env(ECO_STAGE) [eco::route_trunks 11_eco_marker_clock 11_eco_marker_trunks_clock]
        set ::env(ECO_MARKER_ROUND) 1
        set status [eco::session eco_route.tcl]
    }
    if {$status ne "routed"} {
        error "eco: eco_route.tcl wrote the status '$status' after the clock ECO"
    }
    eco::check_route clock $::env(ECO_MARKER_ROUND)
    set input 11_eco_routed_clock
} elseif {$status ne "none"} {
    error "eco: eco_clock.tcl wrote the status '$status'"
}

for {set round 0} {$round <= $eco_rounds} {incr round} {
    set ::env(ECO_INPUT) $input
    set ::env(ECO_PASS) $round
    set ::env(ECO_LAST) [expr {$round == $eco_rounds}]
    set ::env(EXTRACT_STAGE) $input
    exec openroad -no_init -exit [eco::script extract.tcl] >@ stdout 2>@ stderr
    set status [eco::session eco_repair.tcl]
    puts "eco: round $round: $status"
    if {$status eq "done"} {
        break
    }
    if {$status ne "repaired"} {
        error "eco: eco_repair.tcl wrote the status '$status'"
    }
    set ::env(ECO_STAGE) [eco::route_trunks 11_eco_repaired_$round 11_eco_trunks_$round]
    set ::env(ECO_MARKER_ROUND) 0
    set status [eco::session eco_route.tcl]
    if {$status eq "marker"} {
        set ::env(ECO_STAGE) [eco::route_trunks 11_eco_marker_$round 11_eco_marker_trunks_$round]
        set ::env(ECO_MARKER_ROUND) 1
        set status [eco::session eco_route.tcl]
    }
    if {$status ne "routed"} {
        error "eco: eco_route.tcl wrote the status '$status'"
    }
    eco::check_route $round $::env(ECO_MARKER_ROUND)
    set input 11_eco_routed_$round
}
if {![file exists $build_dir/11_eco.odb]} {
    error "eco: no round saved 11_eco.odb"
}
