source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl
source $flow_dir/lionrock_spc/eco_lib.tcl

# ANTENNA ECO ROUND
# One round of the antenna ECO (see antenna.tcl): each net of the routed
# database ANTENNA_INPUT with a gate pin over the antenna rule on its
# detailed wires is split by a buffer, and the nets that the buffer changed
# lose their wires. With no miss, or in the last round (ANTENNA_LAST), the
# database is saved as 11_antenna with the round's report. The status file
# tells the driver which.

set input $::env(ANTENNA_INPUT)
set pass $::env(ANTENNA_PASS)
set last $::env(ANTENNA_LAST)
flow::open_stage $input
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

namespace eval antenna {}

# The gate pins that break the rule, as net and pin, from a check_antennas
# report. The report gives each net ("Net:"), each of its gate pins ("Pin:")
# and, under the pin, each layer's ratios, with "(VIOLATED)" on a ratio over
# its limit. The number of nets must equal the count that check_antennas
# returned, and each net must have a pin that breaks the rule.
proc antenna::violations {report count} {
    set channel [open $report r]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set nets {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)$} $line match name]} {
            set net $name
            set pin ""
            lappend nets $net
        } elseif {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)$} $line match name master]} {
            if {$net eq ""} {
                error "antenna: $report names a pin before any net: $line"
            }
            set pin $name
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$pin eq ""} {
                error "antenna: $report gives a violation outside a pin: $line"
            }
            if {[list $net $pin] ni $found} {
                lappend found [list $net $pin]
            }
        }
    }
    if {[llength $nets] != $count} {
        error "antenna: $report names [llength $nets] nets, check_antennas counted $count"
    }
    foreach net $nets {
        if {[lsearch -index 0 -exact $found $net] < 0} {
            error "antenna: $report names the net $net with no pin over the rule"
        }
    }
    return $found
}

# A pin by its name in the report. The database escapes the brackets of
# flattened names, as the report does; an unescaped name is tried as well.
proc antenna::find_iterm {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "antenna: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "antenna: no pin $name"
    }
    return $iterm
}

set report $report_dir/11_antenna_${pass}.txt
set count [check_antennas -report_file $report]
set violations [antenna::violations $report $count]
puts "antenna: round $pass: $count nets, [llength $violations] gate pins break the antenna rule"

if {$count == 0 || $last} {
    file copy -force $report $report_dir/11_antenna_antennas.txt
    if {$count > 0} {
        puts "antenna: round $pass is the last: $count nets over the rule are left to the report"
    }
    global_connect
    flow::check_supplies_connected
    flow::save_stage 11_antenna
    eco::status done
    exit 0
}

# SPLIT
# A gate pin over the rule hangs on a met1 island that reaches it from far
# off before any higher metal joins the island to the driver. A diode beside
# the pin does not help when the router joins the diode through met2 (run
# r78: three diodes 17 to 19 um away, ratio 556.72). So the net is split:
# a buffer beside the driver takes every load that lies farther than
# split_reach_um from the driver (and farther than one and a half times the
# pin's own distance), and the pin stays on a short net with the driver.
# The new net's long run then starts at the buffer's output, whose diffusion
# guards it. A pin that lies far from its driver, or whose net has no far
# load, takes the buffer right before it instead, halfway between the
# driver and the pin, which halves the run that reaches the gate.
set buffer_cell sky130_fd_sc_hd__buf_2
set split_reach_um 20.0
set split_pin_um 40.0

proc antenna::xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc antenna::distance {a b} {
    lassign $a xa ya
    lassign $b xb yb
    return [expr {hypot($xa - $xb, $ya - $yb)}]
}

proc antenna::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc antenna::net_signature {net} {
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

set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [antenna::net_signature $net]
    }
}

global_route -start_incremental
set step 0
set split {}
foreach violation $violations {
    lassign $violation net_name pin_name
    set iterm [antenna::find_iterm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne [string map {\\ {}} $net_name]} {
        error "antenna: the pin $pin_name is not on the net $net_name"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        error "antenna: the pin $pin_name is on the trunk net $net_name, which this stage does not split"
    }
    if {$net in $split} {
        puts "antenna: $pin_name is on the net $net_name, split already in this round"
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "antenna: the net $net_name has no driver"
    }
    set driver_xy [antenna::xy $driver]
    set pin_xy [antenna::xy $iterm]
    set pin_distance [antenna::distance $driver_xy $pin_xy]
    set reach [expr {max($split_reach_um * $dbu, 1.5 * $pin_distance)}]
    set far {}
    foreach load [$net getITerms] {
        if {$load eq $driver || $load eq $iterm || ![$load isInputSignal]} continue
        if {[antenna::distance $driver_xy [antenna::xy $load]] > $reach} {
            lappend far $load
        }
    }
    set name antenna_eco_${pass}_$step
    if {[llength $far] > 0 && $pin_distance <= $split_pin_um * $dbu} {
        lassign $driver_xy x y
        set loads {}
        foreach load $far {
            lappend loads [get_pins [antenna::pin_name $load]]
        }
        set kind "beside the driver [antenna::pin_name $driver], taking far loads ([llength $far])"
    } else {
        lassign $driver_xy x0 y0
        lassign $pin_xy x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set loads [list [get_pins $pin_name]]
        set kind "before the pin"
    }
    # With one load the resizer takes no net. It appends a number to the
    # names that it is given.
    set net_args {}
    if {[llength $loads] > 1} {
        set net_args [list -net [get_nets [$net getName]]]
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell {*}$net_args -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_out]
    puts [format "antenna: buffer %s %s of %s (%.2f um from its driver)" [get_full_name $buffer] $kind $pin_name \
        [expr {$pin_distance / double($dbu)}]]
    lappend split $net
    incr step
}

# LEGALIZATION
# Only the new buffers move; every other cell is locked in place.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_eco_${pass}_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
    if {![string match antenna_eco_${pass}_* [$inst getName]]} continue
    set box [$inst getBBox]
    puts [format "antenna: %s placed at (%.2f, %.2f) um" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ROUTE
# The wires of each net whose pins changed are removed, so that the global
# router takes it again; the detailed route runs in a session of its own.
set rerouted {}
foreach net [$block getNets] {
    set net_name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $signatures $net_name] && [dict get $signatures $net_name] eq [antenna::net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net_name
}
puts "antenna: $step buffers, [llength $rerouted] nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $report_dir/11_antenna_${pass}_congestion.rpt
global_connect
flow::save_stage 11_antenna_repaired_$pass
eco::status repaired
