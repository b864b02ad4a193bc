source [file dirname [info script]]/setup.tcl

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set_thread_count $thread_count
read_db $build_dir/final.odb
set db_block [ord::get_db_block]
set die [$db_block getDieArea]

# NETLISTS
# Fill cells hold no devices and are left out of both netlists. The taps
# stay in the one with supply pins, which the chip's LVS reads.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff_dir/$block.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${block}_pg.v
foreach view [list $handoff_dir/$block.v $handoff_dir/${block}_pg.v] {
    set channel [open $view r]
    set text [read $channel]
    close $channel
    set channel [open $view w]
    puts $channel "// Written by flow/lionrock_spc/handoff_layout.tcl from final.odb"
    puts -nonewline $channel $text
    close $channel
}

# SUPPLY PINS
# The database carries a short pin at each end of every met5 strap, where
# the block is fed. The abstract gets the whole strap as the pin, so the top
# can join its grid anywhere along it. This session saves nothing.
foreach net_name {VDD VSS} {
    set net [$db_block findNet $net_name]
    set bterm [$net get1stBTerm]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
                error "handoff: met5 shape of $net_name at ([$box xMin] [$box yMin]) does not cross the die"
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr straps
        }
    }
    puts "handoff: $net_name pins on $straps met5 straps"
}

# ABSTRACT
# Signals are routed on met1 to met4 only, so met5 holds nothing but the
# straps. The writer covers every occupied layer with one obstruction, and
# the one on met5 is dropped so that the top can route between the straps.
set abstract $handoff_dir/$block.lef
write_abstract_lef -bloat_occupied_layers $abstract.tmp
set channel [open $abstract.tmp r]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set dropping 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set dropping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set dropping [expr {$layer eq "met5"}]
        incr dropped $dropping
    }
    if {!$dropping} {
        lappend kept $line
    }
}
if {$dropped != 1} {
    error "handoff: expected one met5 obstruction in the abstract, found $dropped"
}
set channel [open $abstract w]
puts $channel "# Written by flow/lionrock_spc/handoff_layout.tcl from final.odb"
puts -nonewline $channel [join $kept \n]
close $channel
file delete $abstract.tmp

puts "handoff: wrote $block.lef, $block.v and ${block}_pg.v"
