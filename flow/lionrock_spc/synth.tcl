yosys -import
package require json
source [file dirname [info script]]/setup.tcl

set channel [open $design_json r]
set design [json::json2dict [read $channel]]
close $channel
set design_root [file dirname $design_json]
set top [dict get $design top]

# READ
read_liberty -lib $slow_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}

# Read the RTL by paths relative to the checkout. The frontend puts the file
# name into the names of inlined function results, and an absolute path would
# make the netlist differ between checkout folders.
set start_dir [pwd]
cd $design_root
foreach file [dict get $design files] {
    read_verilog -sv -defer $file
}
cd $start_dir

set parameters {}
if {[info exists ::env(EVALUATORS)]} {
    lappend parameters -chparam EVALUATORS $::env(EVALUATORS)
}
hierarchy -check -top $top {*}$parameters

# The macros and the kit's clock gates are instantiated cells and stay.
setattr -set keep 1 t:sky130_sram_* t:sky130_fd_sc_hd__sdlclkp_*

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc
chformal -remove
delete t:\$print
select -assert-none t:\$_DLATCH_* t:\$_DLATCHSR_* t:\$_SR_* t:\$dlatch

# FLOP NAMES
# Each flop takes the name of the register bit it drives, so that the
# netlist compares register by register with the RTL.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 0.005"
close $channel
set delay_ps [expr {round($core_period_ns * 1000)}]
# ABC's delay script: its default script, with area recovery, leaves the
# scaler's final add and the cross lanes' sum as ripple chains about 8.8 ns
# over the period after placement.
abc -D $delay_ps -liberty $slow_lib -script $flow_dir/abc_delay.script -constr $constraints {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $port_buffer A X
opt_clean -purge

# CHECKS
check -assert
select -assert-none t:\$*
select -assert-none t:sky130_fd_sc_hd__dlx* t:sky130_fd_sc_hd__dlr*
select -assert-count $macro_count t:sky130_sram_*

# REPORTS
tee -q -o $report_dir/synth_stat.txt stat -liberty $slow_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
tee -q -o $build_dir/synth_stat.json stat -json -liberty $slow_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# CELL COUNT
# Buffers, inverters used as buffers by ABC and ties are counted apart, as
# the sign-off size rule does.
set channel [open $build_dir/synth_stat.json r]
set statistics [dict get [json::json2dict [read $channel]] design]
close $channel
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0 logic 0]
set macro_area 0.0
foreach {type count} [dict get $statistics num_cells_by_type] {
    set kind logic
    if {$type in $sram_masters} {
        set kind macros
    } elseif {[regexp {__(s?df|s?edf)} $type]} {
        set kind flops
    } elseif {[regexp {__s?dlclkp} $type]} {
        set kind clock_gates
    } elseif {[regexp {__(buf|clkbuf)_} $type]} {
        set kind buffers
    } elseif {[regexp {__conb_} $type]} {
        set kind ties
    }
    dict incr counts $kind $count
    dict incr counts cells $count
}
foreach master $sram_masters {
    foreach line [split [exec grep -m1 {^\s*area\s*:} $sram_dir/$master.lib] \n] {
        regexp {area\s*:\s*([0-9.]+)} $line -> area
        set instances [expr {[dict exists $statistics num_cells_by_type $master] ? [dict get $statistics num_cells_by_type $master] : 0}]
        set macro_area [expr {$macro_area + $instances * $area}]
    }
}
set cell_area [expr {[dict get $statistics area] - $macro_area}]
set channel [open $report_dir/synth_cells.txt w]
puts $channel [format "%-22s %10d" "cells" [dict get $counts cells]]
puts $channel [format "%-22s %10d" "cells_without_buffers" [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
foreach kind {flops clock_gates logic buffers ties macros} {
    puts $channel [format "%-22s %10d" $kind [dict get $counts $kind]]
}
puts $channel [format "%-22s %10.0f" "cell_area_um2" $cell_area]
puts $channel [format "%-22s %10.0f" "macro_area_um2" $macro_area]
close $channel
puts [exec cat $report_dir/synth_cells.txt]
