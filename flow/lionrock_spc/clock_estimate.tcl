# A session at the slow, fast and fresh fast corners, the SRAM views at each,
# on the given database.
proc open_corner_session {database} {
    global thread_count tech_lef cell_lef sram_lefs sram_libs slow_lib fast_lib kit_lib_dir
    set_thread_count $thread_count
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    define_corners slow fast fresh
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
    read_liberty -corner fresh $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach lib $sram_libs {
        foreach corner {slow fast fresh} {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
    flow::apply_dont_use
}

# TREE GATE
# The detailed route starts only on a tree that meets the gate on the global
# route, with the trunk wire's RC: each cap (3.5 ns, 0.6 ns, 0.5 ns) less the
# larger difference by which the estimate read light against sign-off on the
# two trees routed to the rule (0.082, 0.074 and 0.024 ns, runs r22 and
# r47), less a margin for the routes (specification, "Calibration and gate").
# The trunk pass checks it, and the global route stage corrects its latest
# sink to it.
set tree_gate {latest 3.358 skew 0.436 slew 0.451}

# CLOCK WIRE ESTIMATE
# Trunk wire of the clock_trunk rule (met3 and met4 at 0.6 um, 0.6 um apart)
# as sign-off's extraction gives it at ss in run r22, fitted per um over its
# 136 trunk nets of 300 um and more, in the platform's units (kohm, pF). The
# extraction gives the double width no lower resistance, so R stays near
# 1.6 times the platform's single-width met3 value.
set trunk_rc {met3 {2.537e-04 1.722e-04} met4 {2.348e-04 1.782e-04}}
set trunk_resistance 2.45e-04
set trunk_capacitance 1.75e-04

# The global router's estimate takes each layer's default-width RC, whatever
# the net's rule. While the tree is timed, met3 and met4 take the trunk
# rule's own RC, since the trunks are the clock's wires there.
proc trunk_estimate {} {
    dict for {layer rc} $::trunk_rc {
        set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
}

proc signal_estimate {} {
    flow::set_wire_estimates
    set_wire_rc -clock -resistance $::trunk_resistance -capacitance $::trunk_capacitance
}

# The worst transition at the slow corner on the tree's cell pins, clock
# gates included.
proc report_tree_slew {path} {
    set worst 0.0
    set worst_pin ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^clk_(core|lite)_} [$inst getName]] && ![string match *sdlclkp* $master]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    set channel [open $path w]
    puts $channel [format "tree_slew_ns %.3f %s" $worst $worst_pin]
    close $channel
}
