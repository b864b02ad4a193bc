source [file dirname [info script]]/setup.tcl
source $flow_dir/lib.tcl

# REPAIR AFTER ROUTING
# One round on the routed database: slew, capacitance and hold are repaired
# on extracted parasitics, new and resized cells are legalized with the rest
# held in place, only the nets whose pins changed are routed again, and the
# antenna rule is repaired once more.

# VIEWS
# Hold at the fresh fast corner as well as the aged one.
set fresh_lib $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corners {slow fast fresh}
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners {*}$corners
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fresh $fresh_lib
foreach lib $sram_libs {
    foreach corner $corners {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/10_droute.odb
flow::apply_dont_use

set ::clock_tree_built 1
flow::read_constraints $func_sdc
set_propagated_clock [all_clocks]
flow::set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
proc read_parasitics {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

proc report_stage {name} {
    global report_dir corners
    set report $report_dir/$name.txt
    tee -quiet -file $report {report_tns -max}
    tee -quiet -append -file $report {report_wns -max}
    foreach corner $corners {
        tee -quiet -append -file $report "report_checks -path_delay max -corner $corner -format end"
        tee -quiet -append -file $report "report_checks -path_delay min -corner $corner -format end"
    }
    tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts [exec cat $report]
}

set ::env(EXTRACT_STAGE) 10_droute
exec openroad -no_init -exit $flow_dir/lionrock_spc/extract.tcl >@ stdout 2>@ stderr
read_parasitics $build_dir/10_droute.spef
report_stage 11_eco_before_timing

# The pins of every net, and the master of every cell, before the repair.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set block [ord::get_db_block]
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Hold margin as in the stages before; the slew margin keeps nets that the
# router lengthens within the limit.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05

# LEGALIZATION
# Cells that kept their master and place stay where they are.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose pins changed or moved are removed, so that
# global and detailed routing take them again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/11_eco_congestion.rpt

# DETAILED ROUTE
# The router can stop on a pin that its neighbours' old wires leave without
# an access point (DRT-1231), on nets that were not touched. The wires of
# that pin's net are then removed too, and the route runs again.
proc route_again {name} {
    global report_dir
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set log $report_dir/${name}_$attempt.log
        if {![catch {tee -file $log "detailed_route -output_drc $report_dir/$name.rpt -verbose 1"} message]} {
            return
        }
        set channel [open $log r]
        set text [read $channel]
        close $channel
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins]} {
            error "eco: detailed routing stopped: $message"
        }
        foreach {match pin} $pins {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                error "eco: no instance of pin $pin"
            }
            set net [[$inst findITerm [file tail $pin]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: wires of [$net getName] removed, since $pin had no access point"
        }
    }
    error "eco: detailed routing stopped on pins without access points $attempt times"
}

route_again 11_eco_drc

# ANTENNAS
# One repair iteration a round, as the router asks after detailed routing. A
# round whose incremental global route fails on congestion (GRT-0232) is the
# last: the router still joins the diodes placed so far, and the nets left
# stand in the report.
set diode_cell sky130_fd_sc_hd__diode_2
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $report_dir/11_eco_antennas_$round.txt] == 0} break
    set stopped [catch {repair_antennas $diode_cell -iterations 1 -ratio_margin 10} message]
    route_again 11_eco_drc_antennas_$round
    if {$stopped} {
        puts "eco: antenna repair stopped in round $round: $message"
        break
    }
}
set antenna_nets [check_antennas -report_file $report_dir/11_eco_antennas.txt]
puts "eco: $antenna_nets nets break the antenna rule"


global_connect
flow::check_supplies_connected
flow::save_stage 11_eco

# REPORTS
# The database is saved, so extraction can run in this session.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_eco.spef
read_parasitics $build_dir/11_eco.spef
report_stage 11_eco_timing
flow::report_clock_insertion $report_dir/11_eco_insertion.txt
puts [exec cat $report_dir/11_eco_insertion.txt]
