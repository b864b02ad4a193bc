namespace eval flow {}

# SESSION
proc flow::read_views {} {
    global tech_lef cell_lef sram_lefs slow_lib fast_lib sram_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
    foreach lib $sram_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
}

proc flow::apply_dont_use {} {
    global dont_use_cells
    set_dont_use [get_lib_cells -quiet $dont_use_cells]
}

proc flow::open_stage {name} {
    global build_dir thread_count
    set_thread_count $thread_count
    flow::read_views
    read_db $build_dir/$name.odb
    flow::apply_dont_use
}

proc flow::save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
    puts "flow: saved $name.odb"
}

proc flow::set_wire_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# CONSTRAINTS
# The SDC is read with object queries that stop on any pattern that matches
# nothing, where OpenSTA would only warn.
proc flow::strict_query {command args} {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    set quiet [expr {"-quiet" in $options}]
    if {$quiet || "-of_objects" in $options || [llength $args] == 0 || [string match -* $patterns]} {
        return [uplevel 1 [list ::flow::sta_$command {*}$args]]
    }
    foreach pattern $patterns {
        set found [uplevel 1 [list ::flow::sta_$command -quiet {*}$options [list $pattern]]]
        if {![llength $found]} {
            error "flow: $command '$pattern' matches nothing"
        }
    }
    return [uplevel 1 [list ::flow::sta_$command {*}$args]]
}

proc flow::read_constraints {sdc} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::flow::sta_$command
        interp alias {} ::$command {} ::flow::strict_query $command
    }
    set failed [catch {uplevel #0 [list source $sdc]} message]
    foreach command $commands {
        interp alias {} ::$command {}
        rename ::flow::sta_$command ::$command
    }
    if {$failed} {
        error "flow: $sdc: $message"
    }

    # The flow times the functional and the shift paths together, so that
    # repair covers both: the scan enable is left free here, with an arrival
    # of its own, and sign-off holds it in each mode.
    global scan_enable_port scan_enable_clock scan_enable_delay
    unset_case_analysis [get_ports $scan_enable_port]
    set_input_delay $scan_enable_delay -clock $scan_enable_clock [get_ports $scan_enable_port]
}

proc flow::check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -multiple_clock -loops -generated_clocks > $report
    set channel [open $report r]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "flow: constraint check failed, see $report"
    }
    puts "flow: constraints complete"
}

# MACROS
proc flow::macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc flow::find_macro {master pattern} {
    set found {}
    foreach inst [flow::macros] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "flow: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc flow::check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set errors {}
    set boxes {}
    foreach inst [flow::macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            lappend errors "$name is $status, not fixed"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend errors "$name at ($x $y) is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend errors "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $errors]} {
        error "flow: illegal macros:\n[join $errors \n]"
    }
    puts "flow: [expr {[llength $boxes] / 2}] macros legal"
}

# SUPPLIES
proc flow::check_supplies_connected {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$unconnected < 10} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "flow: $unconnected supply pins unconnected"
    }
    puts "flow: every supply pin connected"
}

proc flow::check_power_grids {} {
    flow::check_supplies_connected
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            error "flow: power grid of $net: $message"
        }
    }
}

# TRACING
# The port that drives a pin, through buffers and, with gates set, through
# clock gates as well.
proc flow::driving_port {iterm {gates 0}} {
    set pattern [expr {$gates ? {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|s?dlclkp)} : {^sky130_fd_sc_hd__(buf|clkbuf)_}}]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp $pattern [[$inst getMaster] getName]]} {
            return ""
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

proc flow::clock_source {iterm} {
    return [flow::driving_port $iterm 1]
}

# CLOCK INSERTION
# Every register clock pin, SRAM clock pins included, with the edge that
# clocks it: the falling edge for a latch that is open while its gate is low.
proc flow::clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [lmap item $clocks {get_name $item}] $clock] < 0} continue
        set cell [[[$pin instance] cell] name]
        set edge [expr {[string match *dlxtn* $cell] ? "fall" : "rise"}]
        lappend sinks [list $pin $edge]
    }
    return $sinks
}

# {mean min max sinks worst_slew} at the slow corner, in ns.
proc flow::clock_insertion {clock} {
    set times {}
    set worst_slew 0.0
    set fall_time [sta::time_sta_ui [[sta::find_clock $clock] time fall]]
    foreach sink [flow::clock_sinks $clock] {
        lassign $sink pin edge
        set edge_time [expr {$edge eq "fall" ? $fall_time : 0.0}]
        lappend times [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    if {![llength $times]} {
        error "flow: no sink of $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] $worst_slew]
}

proc flow::report_clock_insertion {path} {
    set channel [open $path w]
    puts $channel [format "%-10s %7s %9s %9s %9s %9s %11s" clock sinks min_ns mean_ns max_ns skew_ns max_slew_ns]
    set all_min ""
    set all_max ""
    foreach clock [lmap item [all_clocks] {get_name $item}] {
        lassign [flow::clock_insertion $clock] mean min max count slew
        puts $channel [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %11.3f" $clock $count $min $mean $max [expr {$max - $min}] $slew]
        set all_min [expr {$all_min eq "" ? $min : min($all_min, $min)}]
        set all_max [expr {$all_max eq "" ? $max : max($all_max, $max)}]
    }
    puts $channel [format "%-10s %7s %9.3f %9s %9.3f %9.3f" all "" $all_min "" $all_max [expr {$all_max - $all_min}]]
    close $channel
}

# HAND-OFF
# A session with the aged slow corner alone and the final database: with
# several corners loaded, a timing model mixes their clock-to-output delays.
proc flow::read_slow_session {spef} {
    global thread_count tech_lef cell_lef sram_lefs slow_lib sram_libs build_dir
    set_thread_count $thread_count
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_liberty $slow_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_db $build_dir/final.odb
    read_spef $spef
}

# Moves a view written to PATH.tmp to PATH with a first line naming its
# generator.
proc flow::write_with_header {path header} {
    set channel [open $path.tmp r]
    set text [read $channel]
    close $channel
    set channel [open $path w]
    puts $channel $header
    puts -nonewline $channel $text
    close $channel
    file delete $path.tmp
}
