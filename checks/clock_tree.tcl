set database $::env(CLOCK_DB)
set libraries $::env(CLOCK_LIBS)
set spef $::env(CLOCK_SPEF)
set modes $::env(CLOCK_MODES)
set out_file $::env(CLOCK_OUT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set slew_limit $::env(CLOCK_SLEW_LIMIT)

set_thread_count 1
read_db $database
foreach library $libraries {
    read_liberty $library
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set block [ord::get_db_block]

# CLOCK NETWORK
# Each clock is followed from its port through buffers, inverters, muxes and
# clock gates. A gate's clock pin is a sink and a pin of the tree at once.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sink_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[regexp {dlclkp} $name] && $pin eq "CLK"} {
        return gate
    }
    if {[regexp {^sky130_fd_sc_hd__s?(df|edf)} $name] && $pin eq "CLK"} {
        return flop
    }
    if {[regexp {^sky130_fd_sc_hd__(dlx|dlr)} $name] && $pin in {GATE GATE_N}} {
        return latch
    }
    return ""
}

proc tree_cell {master} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv|clkinvlp|mux2)} [$master getName]]
}

set tree_errors {}
foreach port {clk_core clk_lite} {
    set sinks($port) {}
    set tree_pins($port) {}
    set buffers($port) 0
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend tree_errors "no clock port $port"
        continue
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [sink_kind $iterm]
            # antenna diodes load the net but take no clock
            if {[regexp {^sky130_fd_sc_hd__diode_} [[$inst getMaster] getName]]} continue
            if {$kind ne ""} {
                lappend sinks($port) [list [pin_name $iterm] $kind [[$inst getMaster] getName]]
                if {$kind ne "gate"} continue
            } elseif {![tree_cell [$inst getMaster]]} {
                lappend tree_errors "$port reaches [pin_name $iterm] of [[$inst getMaster] getName], neither a sink nor a tree cell"
                continue
            }
            lappend tree_pins($port) [pin_name $iterm]
            if {[regexp {clkbuf|clkdlybuf|^sky130_fd_sc_hd__buf} [[$inst getMaster] getName]]} {
                incr buffers($port)
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_pins($port) [pin_name $output]
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {$buffers($port) == 0} {
        lappend tree_errors "$port has no clock buffer: no tree is built in [file tail $database]"
    }
}

set channel [open $out_file w]
puts $channel [list parasitics $parasitics]
foreach message $tree_errors {
    puts $channel [list error $message]
}

# MEASUREMENT
set ::clock_tree_built 1
foreach {mode sdc} $modes {
    source $sdc
    set_propagated_clock [all_clocks]
    foreach port {clk_core clk_lite} {
        set clock [get_clocks -quiet $port]
        if {$clock eq ""} {
            puts $channel [list error "mode $mode defines no clock $port"]
            continue
        }
        set period [get_property $clock period]
        set register_times {}
        set counts {flop 0 gate 0 latch 0 sram 0}
        set late_sinks {}
        foreach sink $sinks($port) {
            lassign $sink name kind master
            set pin [get_pins $name]
            if {$kind eq "latch" && [string match *GATE_N $name]} {
                set insertion [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
            } else {
                set insertion [get_property $pin arrival_max_rise]
            }
            if {![string is double -strict $insertion]} {
                puts $channel [list error "mode $mode: no $port arrival at $name"]
                continue
            }
            dict incr counts $kind
            if {$kind ne "gate"} {
                lappend register_times $insertion
            }
            if {$insertion > $insertion_limit} {
                lappend late_sinks [list $insertion $name]
            }
        }
        set slow_pins {}
        set worst_slew 0.0
        foreach name [concat $tree_pins($port) [lmap sink $sinks($port) {lindex $sink 0}]] {
            set slew [get_property [get_pins $name] slew_max]
            set worst_slew [expr {max($worst_slew, $slew)}]
            if {$slew > $slew_limit} {
                lappend slow_pins [list $slew $name]
            }
        }
        if {![llength $register_times]} {
            puts $channel [list error "mode $mode: $port reaches no register"]
            continue
        }
        foreach {what list} [list insertion $late_sinks slew $slow_pins] {
            foreach item [lrange [lsort -real -decreasing -index 0 $list] 0 2] {
                puts $channel [list worst $mode $port $what {*}$item]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
        puts $channel [list result $mode $port $period $counts [llength $tree_pins($port)] \
            [tcl::mathfunc::min {*}$register_times] $mean [tcl::mathfunc::max {*}$register_times] \
            [llength $late_sinks] $worst_slew [llength $slow_pins]]
    }

    # The timer's own register clock pins, to show that the walk missed none
    set timer_sinks 0
    foreach pin [all_registers -clock_pins] {
        if {[llength [get_property $pin clocks]]} {
            incr timer_sinks
        }
    }
    puts $channel [list timer_sinks $mode $timer_sinks]
}
close $channel
