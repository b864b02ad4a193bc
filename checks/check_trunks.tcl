set database $::env(TRUNK_DB)
set clock_ports $::env(TRUNK_PORTS)
set report_file $::env(TRUNK_REPORT)
set trunk_layers {met3 met4}
set width_factor 2.0
set spacing_factor 2.0
set pin_access_um 3.0

proc fail {message} {
    puts "check-trunks: FAIL $message"
    exit 1
}

# The router's patches are RECT entries of a wire, which the decoder names
# but cannot hand to Tcl; wire_patches.tcl takes them from the opcodes.
source [file dirname [info script]]/wire_patches.tcl

if {![file exists $database]} {
    fail "no routed database: $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# CLASSES
proc is_clock_buffer {master} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s|inv|clkinv|clkinvlp)_[0-9]+$} [$master getName]]
}

proc is_tree_cell {master} {
    return [expr {[is_clock_buffer $master] || [regexp {^sky130_fd_sc_hd__(s?dlclkp|mux2)} [$master getName]]}]
}

# TREE
# Every net of each clock tree, from its port through buffers, inverters,
# muxes and clock gates.
set clock_nets {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $clock_nets $net]} continue
        dict set clock_nets $net $port
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell [$inst getMaster]]} continue
            if {[regexp {dlclkp} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

# A trunk net feeds only clock buffers: the port net into the clock input
# buffer, and every net from a buffer to the next buffer level. A net that
# reaches a flop, a clock gate or an SRAM clock pin is a leaf. Antenna diodes
# do not count as loads, so a trunk net keeps its rule with one.
set trunks {}
set leaves 0
dict for {net port} $clock_nets {
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^sky130_fd_sc_hd__diode_} [[[$iterm getInst] getMaster] getName]]} continue
        incr loads
        if {![is_clock_buffer [[$iterm getInst] getMaster]]} {
            set trunk 0
        }
    }
    if {$loads == 0} {
        set trunk 0
    }
    if {$trunk} {
        lappend trunks $net
    } else {
        incr leaves
    }
}
if {![llength $trunks]} {
    fail "no clock trunk net in [file tail $database]"
}

# PIN ACCESS
# Wires and vias below met3 are accepted only within pin_access_um (about six
# met2 pitches) of one of the net's own pins, where the router joins the pin
# to the trunk layers.
proc pin_boxes {net margin} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
    }
    return $boxes
}

proc inside_any {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {min($x1, $x2) >= $left && max($x1, $x2) <= $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
            return 1
        }
    }
    return 0
}

# WIRES
# The wire of each net is decoded into segments, each on one layer with the
# width of its rule, the non-default rule where the path names one, vias and
# patches. An entry of any other kind stops the check.
proc decode_wire {net} {
    set segments {}
    set vias {}
    set rect_count 0
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set width 0
    set previous ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set previous ""
            } \
            $odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {$previous ne ""} {
                    lappend segments [list $layer $width {*}$previous {*}$point]
                }
                set previous $point
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                lappend vias [list $via {*}$previous]
                set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set width [$layer getWidth]
                set rule [$net getNonDefaultRule]
                if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                    set width [[$rule getLayerRule $layer] getWidth]
                }
            } \
            $odb::dbWireDecoder_RECT {
                incr rect_count
            } \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_BTERM {
            } \
            default {
                fail "net [$net getName] has a wire entry of unknown kind $opcode"
            }
    }
    if {[catch {wire::patch_rects [$net getWire]} patches]} {
        fail $patches
    }
    if {[llength $patches] != $rect_count} {
        fail "net [$net getName]: [llength $patches] patches read for $rect_count RECT entries"
    }
    return [list $segments $vias $patches]
}

# CHECK
set channel [open $report_file w]
set header [format "%-36s %-9s %-26s %5s  %-30s %-18s %-22s %s" net clock driver loads "wire (um)" "width (um)" "pin access (um)" result]
puts $header
puts $channel $header
set failures {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
    set name [$net getName]
    set problems {}
    set driver port
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [string map {sky130_fd_sc_hd__ {}} [[[$iterm getInst] getMaster] getName]]
        }
    }
    set load_count [expr {[llength [$net getITerms]] - ($driver eq "port" ? 0 : 1)}]

    # Spacing is held by the net's non-default rule
    set rule [$net getNonDefaultRule]
    foreach layer_name $trunk_layers {
        set layer [$tech findLayer $layer_name]
        set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < $spacing_factor * [$layer getSpacing]} {
            lappend problems "no double-spacing rule on $layer_name"
        }
    }

    if {[$net getWire] eq "NULL"} {
        lappend problems "not routed"
        set segments {}
        set vias {}
        set patches {}
    } else {
        lassign [decode_wire $net] segments vias patches
    }
    set boxes [pin_boxes $net [expr {round($pin_access_um * $dbu)}]]
    set lengths {}
    set widths {}
    set access {}
    foreach segment $segments {
        lassign $segment layer width x1 y1 x2 y2
        set layer_name [$layer getName]
        set length [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $dbu}]
        set total [expr {[dict exists $lengths $layer_name] ? [dict get $lengths $layer_name] : 0.0}]
        dict set lengths $layer_name [expr {$total + $length}]
        if {$layer_name in $trunk_layers} {
            if {![dict exists $widths $layer_name] || $width < [dict get $widths $layer_name]} {
                dict set widths $layer_name $width
            }
            if {$width < $width_factor * [$layer getWidth]} {
                lappend problems [format "%.2f um of %s at %.2f um wide" $length $layer_name [expr {double($width) / $dbu}]]
            }
        } elseif {[inside_any $boxes $x1 $y1 $x2 $y2]} {
            set longest [expr {[dict exists $access $layer_name] ? max([dict get $access $layer_name], $length) : $length}]
            dict set access $layer_name $longest
        } else {
            lappend problems [format "%.2f um of %s away from a pin, at (%.2f %.2f)" $length $layer_name \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        }
    }
    # A patch is metal that the router adds at a via or a wire end (for the
    # minimum area or the via's enclosure). It is accepted at a pin, as part
    # of the via stack there; on a trunk layer at a via of that layer; and
    # anywhere inside the net's own wire on its layer, where it adds no
    # metal. Any other patch is a fault.
    foreach patch $patches {
        lassign $patch layer x1 y1 x2 y2
        set accepted [inside_any $boxes $x1 $y1 $x2 $y2]
        if {!$accepted && [$layer getName] in $trunk_layers} {
            foreach via $vias {
                lassign $via via_master x y
                if {$x eq "" || ([$via_master getTopLayer] ne $layer && [$via_master getBottomLayer] ne $layer)} continue
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set accepted 1
                    break
                }
            }
        }
        if {!$accepted} {
            foreach segment $segments {
                lassign $segment segment_layer width sx1 sy1 sx2 sy2
                if {$segment_layer ne $layer} continue
                set half [expr {$width / 2}]
                if {$x1 >= min($sx1, $sx2) - $half && $x2 <= max($sx1, $sx2) + $half
                    && $y1 >= min($sy1, $sy2) - $half && $y2 <= max($sy1, $sy2) + $half} {
                    set accepted 1
                    break
                }
            }
        }
        if {!$accepted} {
            lappend problems [format "patch on %s away from a pin, a via and the wire, at (%.2f %.2f)" [$layer getName] \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        }
    }
    foreach via $vias {
        lassign $via via x y
        set top [[$via getTopLayer] getName]
        set bottom [[$via getBottomLayer] getName]
        if {$top in $trunk_layers && $bottom in $trunk_layers} continue
        if {[$via getTopLayer] ne "NULL" && [[$via getTopLayer] getRoutingLevel] > [[$tech findLayer [lindex $trunk_layers end]] getRoutingLevel]} {
            lappend problems "via [$via getName] to $top"
        } elseif {$x eq "" || ![inside_any $boxes $x $y $x $y]} {
            lappend problems [format "via %s away from a pin, at (%s)" [$via getName] [join [lmap value [list $x $y] {format %.2f [expr {double($value) / $dbu}]}]]]
        }
    }

    set wire_text [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]
    set width_text [join [lmap {layer width} $widths {format "%s %.2f" $layer [expr {double($width) / $dbu}]}] ", "]
    set access_text [join [lmap {layer length} $access {format "%s %.2f" $layer $length}] ", "]
    set result [expr {[llength $problems] ? "FAIL" : "ok"}]
    set row [format "%-36s %-9s %-26s %5d  %-30s %-18s %-22s %s" $name [dict get $clock_nets $net] $driver $load_count \
        $wire_text $width_text [expr {$access_text eq "" ? "-" : $access_text}] $result]
    puts $row
    puts $channel $row
    foreach problem $problems {
        lappend failures "$name: $problem"
    }
}
close $channel

puts "trunks: [llength $trunks] trunk nets and $leaves leaf nets in [file tail $database]"
if {[llength $failures]} {
    foreach message [lrange $failures 0 19] {
        puts "trunks: $message"
    }
    if {[llength $failures] > 20} {
        puts "trunks: [expr {[llength $failures] - 20}] more"
    }
    fail "[llength $failures] trunk wire faults in [file tail $database]"
}
puts "check-trunks: PASS every trunk net on [join $trunk_layers { and }] at double width"
