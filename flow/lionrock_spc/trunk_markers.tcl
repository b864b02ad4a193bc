namespace eval trunk {}

# Markers of a router report, each as {type layer {x1 y1 x2 y2} sources}.
proc trunk::read_report {report} {
    if {![file exists $report]} {
        error "trunks: the router wrote no report $report"
    }
    set channel [open $report r]
    set lines [split [read $channel] \n]
    close $channel
    set markers {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {^violation type: (.+)$} $line match type]} continue
        set sources_line [lindex $lines [expr {$index + 1}]]
        set box_line [lindex $lines [expr {$index + 2}]]
        if {![regexp {^\s+srcs: ?(.*)$} $sources_line match sources] ||
            ![regexp {^\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)} $box_line match x1 y1 x2 y2 layer]} {
            error "trunks: unread marker at line [expr {$index + 1}] of $report"
        }
        lappend markers [list [string trim $type] $layer [list $x1 $y1 $x2 $y2] [split [string trim $sources] " "]]
    }
    if {[llength $markers] != [regexp -all -line {^violation type:} [join $lines \n]]} {
        error "trunks: unread markers in $report"
    }
    return $markers
}

# SORTING
# A marker on a trunk net falls in one of two classes. Against the wire of
# a routed signal net it is left to the signal route, which moves the signal
# with every trunk held. Any other (against a supply, another trunk, a pin,
# or the net itself) only a trunk route can clear, because the signal route
# holds both shapes fixed. Markers that name no trunk net are counted only.
proc trunk::sort_markers {markers} {
    set block [ord::get_db_block]
    set sorted {}
    foreach marker $markers {
        lassign $marker type layer box sources
        set trunks {}
        set others {}
        set routed_signal 0
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source match name]} {
                lappend others $source
                continue
            }
            # A bus bit is stored with its brackets escaped
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "trunks: marker source $name is no net of the block"
            }
            set name [$net getName]
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
                if {$name ni $trunks} {
                    lappend trunks $name
                }
                continue
            }
            lappend others $name
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                set routed_signal 1
            }
        }
        if {![llength $trunks]} {
            set class other
        } elseif {$routed_signal} {
            set class signal
        } else {
            set class trunk
        }
        lappend sorted [list $class $type $layer $box $trunks $others]
    }
    return $sorted
}

# Writes the sorted markers of REPORT to STAGE_markers.txt, one Tcl list a
# line, and returns the count in each class.
proc trunk::write_markers {report stage} {
    global report_dir
    set sorted [trunk::sort_markers [trunk::read_report $report]]
    set counts [dict create trunk 0 signal 0 other 0]
    set channel [open $report_dir/${stage}_markers.txt w]
    foreach marker $sorted {
        puts $channel $marker
        dict incr counts [lindex $marker 0]
    }
    close $channel
    return $counts
}

proc trunk::read_markers {stage} {
    global report_dir
    set path $report_dir/${stage}_markers.txt
    if {![file exists $path]} {
        error "trunks: no sorted markers $path"
    }
    set channel [open $path r]
    set markers {}
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[catch {llength $line} length] || $length != 6} {
            error "trunks: unread line in $path: $line"
        }
        lappend markers $line
    }
    close $channel
    return $markers
}

# Trunk nets named in the trunk-class markers of STAGE.
proc trunk::marker_nets {stage} {
    set nets {}
    foreach marker [trunk::read_markers $stage] {
        if {[lindex $marker 0] ne "trunk"} continue
        foreach name [lindex $marker 4] {
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    return $nets
}

proc trunk::describe {marker} {
    lassign $marker class type layer box trunks others
    lassign $box x1 y1
    set against [concat [lrange $trunks 1 end] $others]
    if {![llength $against]} {
        set against itself
    }
    return "[lindex $trunks 0] $layer $type at ($x1, $y1) against [join $against ,]"
}

# SUPPLY MARKERS
# A trunk pin right under a power via stack cannot take its own stack at the
# rule's spacing: the two sign-off shorts of run r47 sat 1.2 um from the met3
# pads where the met1 rails meet the met4 straps, and routing the nets again
# does not move the pin. The cell of the trunk pin nearest such a marker
# moves along its row until its trunk pins stand clear of the strap, with
# the other clock cells locked, and each net on a cell that moved loses its
# wire.
# Returns the names of those nets.
set trunk::strap_clearance 1.2
set trunk::strap_room 15.0

# The smallest shift along the row, right by at least right or left by at
# least left (database units, whole sites), within room, that puts the cell
# on no clock cell, no locked or fixed cell and off no row end. Cells that
# are neither may make room (below). Empty when there is none. In trial r67
# the shorter way, left, put clk_core_tap_7_17 onto a clock delay cell, and
# the legalizer put it back; 3.2 um to the right stood free.
# A site is taken only where none of the cell's trunk pins stands within
# the clearance of a met4 strap: the straps alternate 13.57 um apart, so a
# shift of up to 15 um could land a pin on the next one (review row T33).
# The cells already moved in the same pass (MOVED) stand where they were
# moved to: in run r68's repair stage four antenna diodes of one trunk net
# were all sent to the same site, and the legalizer put three of them back.
proc trunk::free_shift {inst right left step room {straps {}} {clearance 0} {moved {}}} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
        set pin [$iterm getBBox]
        lappend pins [list [$pin xMin] [$pin xMax]]
    }
    set near_straps {}
    foreach strap $straps {
        lassign $strap sx1 sx2 sy1 sy2
        if {$sy1 <= $y1 && $sy2 >= $y2} {
            lappend near_straps [list [expr {$sx1 - $clearance}] [expr {$sx2 + $clearance}]]
        }
    }
    set row_x1 ""
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] <= $y1 && [$rbox yMax] >= $y2 && [$rbox xMin] <= $x1 && [$rbox xMax] >= $x2} {
            set row_x1 [$rbox xMin]
            set row_x2 [$rbox xMax]
        }
    }
    if {$row_x1 eq ""} {
        return ""
    }
    set obstacles {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMin] >= $y2 || [$obox yMax] <= $y1 || [$obox xMax] <= $x1 - $room - $left ||
            [$obox xMin] >= $x2 + $room + $right} continue
        if {[$other getPlacementStatus] in {LOCKED FIRM FIXED COVER} || [$other getName] in $moved ||
            [regexp {^clk_(core|lite)_} [$other getName]] || [string match *sdlclkp* [[$other getMaster] getName]]} {
            lappend obstacles [list [$obox xMin] [$obox xMax]]
        }
    }
    set best ""
    foreach {start sign} [list $right 1 $left -1] {
        for {set distance $start} {$distance <= $room} {incr distance $step} {
            set shift [expr {$sign * $distance}]
            set nx1 [expr {$x1 + $shift}]
            set nx2 [expr {$x2 + $shift}]
            if {$nx1 < $row_x1 || $nx2 > $row_x2} break
            set clear 1
            foreach obstacle $obstacles {
                lassign $obstacle ox1 ox2
                if {$nx1 < $ox2 && $nx2 > $ox1} {
                    set clear 0
                    break
                }
            }
            foreach pin $pins {
                lassign $pin px1 px2
                foreach keep $near_straps {
                    lassign $keep kx1 kx2
                    if {$px1 + $shift < $kx2 && $px2 + $shift > $kx1} {
                        set clear 0
                    }
                }
            }
            if {$clear} {
                if {$best eq "" || abs($shift) < abs($best)} {
                    set best $shift
                }
                break
            }
        }
    }
    return $best
}

# DIODE CLUSTERS
# A trunk net's antenna diodes each take a via stack up to met3 at the
# trunk rule. In run r68's repair stage the repair rounds had put seven
# diodes round the input pin of clk_core_leaf_261 on clk_core_branch_3_58_out,
# three of them side by side in one row 0.92 um apart, and a met3 spacing
# marker of the net against itself stayed between their stacks through three
# passes. A marker of a trunk net against itself moves the net's diode
# nearest to it, if one stands within 5 um, along its row to the nearest
# free site where its pin stands 1.2 um clear of the net's other pins within
# 10 um in that row.
proc trunk::spread_diode {iterm centre_x centre_y clearance moved targets_name} {
    upvar 1 $targets_name targets
    set inst [$iterm getInst]
    if {![string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {10 * $dbu}]
    set row [[lindex [$block getRows] 0] getSite]
    set height [$row getHeight]
    set keep {}
    foreach other [[$iterm getNet] getITerms] {
        if {$other eq $iterm} continue
        set pin [$other getBBox]
        if {abs(([$pin xMin] + [$pin xMax]) / 2 - $centre_x) > $reach ||
            abs(([$pin yMin] + [$pin yMax]) / 2 - $centre_y) > $reach} continue
        lappend keep [list [$pin xMin] [$pin xMax] [expr {[$pin yMin] - $height}] [expr {[$pin yMax] + $height}]]
    }
    set step [$row getWidth]
    set shift [trunk::free_shift $inst $step $step $step [expr {round($trunk::strap_room * $dbu)}] $keep $clearance $moved]
    if {$shift eq ""} {
        puts [format "trunks: %s finds no free site within %.1f um clear of its net's other pins" \
            [$inst getName] $trunk::strap_room]
        return
    }
    lassign [$inst getLocation] x y
    lappend targets [$inst getName] [list $x $y] [expr {$x + $shift}]
    $inst setLocation [expr {$x + $shift}] $y
    puts [format "trunks: %s moves %.2f um clear of the other pins of %s" [$inst getName] \
        [expr {$shift / double($dbu)}] [[$iterm getNet] getName]]
}

proc trunk::clear_straps {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clearance [expr {round($trunk::strap_clearance * $dbu)}]
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
                    lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set moved {}
    set targets {}
    foreach marker [trunk::read_markers $stage] {
        lassign $marker class type layer box trunks others
        set supply [llength [lsearch -all -inline -regexp $others {^(VDD|VSS)$}]]
        if {$class ne "trunk" || (!$supply && [llength $others])} continue
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        set centre_x [expr {($x1 + $x2) / 2}]
        set centre_y [expr {($y1 + $y2) / 2}]
        set nearest ""
        set distance ""
        foreach name $trunks {
            foreach iterm [[$block findNet $name] getITerms] {
                set pin [$iterm getBBox]
                set d [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $centre_x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $centre_y)}]
                if {$distance eq "" || $d < $distance} {
                    set distance $d
                    set nearest $iterm
                }
            }
        }
        if {$nearest eq "" || ($supply && [[$nearest getInst] getName] in $moved)} continue
        if {!$supply} {
            set nearest ""
            set distance ""
            foreach name $trunks {
                foreach iterm [[$block findNet $name] getITerms] {
                    if {![string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]]} continue
                    set pin [$iterm getBBox]
                    set d [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $centre_x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $centre_y)}]
                    if {$distance eq "" || $d < $distance} {
                        set distance $d
                        set nearest $iterm
                    }
                }
            }
            if {$nearest eq "" || $distance > 5 * $dbu || [[$nearest getInst] getName] in $moved} continue
            trunk::spread_diode $nearest $centre_x $centre_y $clearance $moved targets
            if {[llength $targets] / 3 > [llength $moved]} {
                lappend moved [[$nearest getInst] getName]
            }
            continue
        }
        set strap ""
        foreach candidate $straps {
            lassign $candidate sx1 sx2 sy1 sy2
            if {$centre_x > $sx1 - $clearance && $centre_x < $sx2 + $clearance && $centre_y >= $sy1 && $centre_y <= $sy2} {
                set strap $candidate
            }
        }
        if {$strap eq ""} continue
        lassign $strap sx1 sx2
        set inst [$nearest getInst]
        set pin [$nearest getBBox]
        set right [expr {$sx2 + $clearance - [$pin xMin]}]
        set left [expr {[$pin xMax] - ($sx1 - $clearance)}]
        set site [[lindex [$block getRows] 0] getSite]
        set step [$site getWidth]
        set right [expr {($right + $step - 1) / $step * $step}]
        set left [expr {($left + $step - 1) / $step * $step}]
        set shift [trunk::free_shift $inst $right $left $step [expr {round($trunk::strap_room * $dbu)}] $straps $clearance \
            $moved]
        set strap_names [join [lsearch -all -inline -regexp $others {^(VDD|VSS)$}] ,]
        if {$shift eq ""} {
            puts [format "trunks: %s finds no free site within %.1f um to clear the %s strap at x %.2f um" \
                [$inst getName] $trunk::strap_room $strap_names [expr {$sx1 / double($dbu)}]]
            continue
        }
        lassign [$inst getLocation] x y
        lappend targets [$inst getName] [list $x $y] [expr {$x + $shift}]
        $inst setLocation [expr {$x + $shift}] $y
        puts [format "trunks: %s moves %.2f um off the %s strap at x %.2f um" [$inst getName] \
            [expr {$shift / double($dbu)}] $strap_names [expr {$sx1 / double($dbu)}]]
        lappend moved [$inst getName]
    }
    if {![llength $moved]} {
        return {}
    }

    # Cells that are not clock cells may make room within strap_room um of a
    # moved cell. With every other cell locked, the legalizer put
    # clk_core_column_1_6 back on its old site in each of three passes (run
    # r62's trunk pass, trial r64).
    set room [expr {round($trunk::strap_room * $dbu)}]
    set boxes {}
    foreach name $moved {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
            [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]]
    }
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $moved} continue
        set near 0
        if {![regexp {^clk_(core|lite)_} [$inst getName]] && ![string match *sdlclkp* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            foreach window $boxes {
                lassign $window x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    set near 1
                    break
                }
            }
        }
        if {$near} {
            lappend free $inst [$inst getLocation]
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach {name start target_x} $targets {
        lassign $start x y
        lassign [[$block findInst $name] getLocation] new_x new_y
        puts [format "trunks: %s stands %.2f um from its place before the move" $name [expr {($new_x - $x) / double($dbu)}]]
        if {$new_x != $target_x || $new_y != $y} {
            puts [format "trunks: %s left its target at x %.2f um: the legalizer put it at (%.2f, %.2f) um" $name \
                [expr {$target_x / double($dbu)}] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
        }
    }
    set shifted $moved
    foreach {inst start} $free {
        if {[$inst getLocation] ne $start} {
            lappend shifted [$inst getName]
        }
    }
    puts "trunks: [expr {[llength $shifted] - [llength $moved]}] cells beside the moved ones made room"
    set nets {}
    foreach name $shifted {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

# CELLS BETWEEN TWO TRUNKS
# A marker between the input and the output trunk of one cell can be a
# short across the input's via stack where both trunks leave the cell on the
# side of its input pin, which no route of the two nets clears:
# clk_core_branch_1_59 (a clkbuf_8) kept one through three passes in run
# r62's trunk pass. The cell is mirrored in its row, which puts its output
# pin on the other side, and both nets lose their wires. Returns the names
# of those nets.
proc trunk::flip_cells {stage} {
    set block [ord::get_db_block]
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    set flipped {}
    set nets {}
    foreach marker [trunk::read_markers $stage] {
        lassign $marker class type layer box trunks others
        if {$class ne "trunk" || [llength $trunks] != 2} continue
        lassign $trunks first second
        foreach {input output} [list $first $second $second $first] {
            set driver [[$block findNet $output] getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set pin [$inst findITerm A]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $input} continue
            if {[$inst getName] in $flipped} continue
            set orient [$inst getOrient]
            if {![dict exists $mirror $orient]} continue
            lassign [$inst getLocation] x y
            $inst setOrient [dict get $mirror $orient]
            $inst setLocation $x $y
            puts "trunks: [$inst getName] is mirrored from $orient to [dict get $mirror $orient] for $input and $output"
            lappend flipped [$inst getName]
            lappend nets $input $output
        }
    }
    return [lsort -unique $nets]
}

# SIGNALS AT THE MARKERS
# In the repair stage the signal wires stay where the first route put them,
# around cells that the clock ECO then widened or moved. In trial r63 three
# clkbuf_8 cells between two trunk nets kept a met3 short between their own
# input and output trunks through three passes: every met3 and met4 track
# within a few microns of the cell held a signal, so the output trunk could
# only leave across the input's via stack. Before a trunk-alone route again,
# each signal net with met3 or met4 metal within signal_reach um of a
# trunk-class marker loses its wire, and the signal route that follows the
# trunk route routes it again. In a pass of the trunk pass, where no signal
# is routed yet, the trunk nets near the markers lose their wires instead
# (kind trunk): in run r62's trunk pass a clkbuf_8 between two trunk nets
# kept a met3 short between them through three passes with its neighbours
# held. Returns the names of those nets.
set trunk::signal_reach 5.0

proc trunk::clear_signals {stage {kind signal}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($trunk::signal_reach * $dbu)}]
    set windows {}
    foreach marker [trunk::read_markers $stage] {
        if {[lindex $marker 0] ne "trunk"} continue
        lassign [lmap value [lindex $marker 3] {expr {round($value * $dbu)}}] x1 y1 x2 y2
        lappend windows [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    }
    if {![llength $windows]} {
        return {}
    }
    set cleared {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {($kind eq "trunk") != ([$net getNonDefaultRule] ne "NULL")} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set near 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach window $windows {
                lassign $window x1 y1 x2 y2
                if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {!$near} continue
        set hit 0
        foreach shape [wire::shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape shape_kind via x y
                if {[[$via getTopLayer] getName] ni {met3 met4} && [[$via getBottomLayer] getName] ni {met3 met4}} continue
                set box [list $x $y $x $y]
            } else {
                lassign $shape shape_kind layer x_min y_min x_max y_max
                if {[$layer getName] ni {met3 met4}} continue
                set box [list $x_min $y_min $x_max $y_max]
            }
            lassign $box bx1 by1 bx2 by2
            foreach window $windows {
                lassign $window x1 y1 x2 y2
                if {$bx1 <= $x2 && $bx2 >= $x1 && $by1 <= $y2 && $by2 >= $y1} {
                    set hit 1
                    break
                }
            }
            if {$hit} break
        }
        if {$hit} {
            odb::dbWire_destroy $wire
            lappend cleared [$net getName]
        }
    }
    puts "trunks: [llength $cleared] $kind nets within $trunk::signal_reach um of [llength $windows] trunk markers lose their wires"
    return $cleared
}

# AGAIN
# Each trunk net named in a trunk-class marker of STAGE loses its wire and
# is routed alone once more, on met3 and met4, in a new openroad session
# (eco_trunks.tcl) with the other trunks held. A second route in the session
# of the first stops with DRT-0053. Up to three passes are made, and markers
# still left then stop the flow. Returns the stage of the last pass.
set trunk::passes 3

# Sessions of one trunk route that may each stop on a pin without access
# (DRT-1231) and hold its net for the next.
set trunk::access_tries 4

proc trunk::route_again {stage} {
    global build_dir report_dir flow_dir
    set input $stage
    set history [open $report_dir/${stage}_passes.txt w]
    puts $history "0 $stage [llength [trunk::marker_nets $stage]]"
    for {set pass 1} {$pass <= $trunk::passes} {incr pass} {
        set nets [trunk::marker_nets $input]
        if {![llength $nets]} break
        set output ${stage}_again_$pass
        set status_file $build_dir/$output.status
        file delete $build_dir/$output.odb $status_file
        puts "trunks: pass $pass routes [llength $nets] nets of $input again"
        for {set try 1} {1} {incr try} {
            exec env ECO_STAGE=$input ECO_TRUNK_STAGE=$output ECO_PASS=$output TRUNK_MARKERS=$input \
                SESSION_STATUS=$status_file \
                openroad -no_init -exit $flow_dir/lionrock_spc/eco_trunks.tcl >@ stdout 2>@ stderr
            if {![file exists $status_file]} {
                error "trunks: pass $pass wrote no status"
            }
            set channel [open $status_file r]
            set status [string trim [read $channel]]
            close $channel
            file delete $status_file
            if {$status ne "no_access"} break
            if {$try == $trunk::access_tries} {
                error "trunks: pass $pass found a pin without access in each of $try sessions"
            }
        }
        if {$status ne "routed"} {
            error "trunks: pass $pass wrote the status '$status'"
        }
        if {$input ne $stage} {
            file delete $build_dir/$input.odb
        }
        set input $output
        puts $history "$pass $input [llength [trunk::marker_nets $input]]"
        flush $history
    }
    close $history

    set left {}
    foreach marker [trunk::read_markers $input] {
        if {[lindex $marker 0] eq "trunk"} {
            lappend left [trunk::describe $marker]
        }
    }
    if {[llength $left]} {
        foreach line $left {
            puts "trunks: left $line"
        }
        error "trunks: [llength $left] markers on trunk nets after $trunk::passes passes, listed in ${input}_markers.txt"
    }
    return $input
}

# MACRO PIN ACCESS
# A trunk routed alone does not see where the signal route will reach the
# macro pins. In trial r60 the input-stage trunk clk_core_input_5_out ran on
# met3 along the bottom edge of the SRAM u_check.u_lim0, across the met4 read
# pin of u_check.lim0_rdata[8]: the signal route left four met3 markers there
# against the held trunk, and the net's route again shorted it on met4. For
# each trunk-alone route, met3 and met4 are blocked in front of every macro
# pin of a net that has no wire yet: pin_side um past the pin on each side
# and pin_depth um out from the macro's edge, within the placement halo of
# 5 um, where no cell pin waits for a trunk. In the repair stage the routed
# signals hold their own access, and blockages over them gave the router
# 4,402 markers that it could not clear (trial r63). The blockages go before
# the database is saved.
set trunk::pin_side 1.0
set trunk::pin_depth 3.0

proc trunk::reserve_macro_pins {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set side [expr {round($trunk::pin_side * $dbu)}]
    set depth [expr {round($trunk::pin_depth * $dbu)}]
    set layers [list [$tech findLayer met3] [$tech findLayer met4]]
    set made {}
    set pins 0
    foreach inst [flow::macros] {
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
            set pin [$iterm getBBox]
            # The edge that the pin lies on
            set gaps [list \
                [expr {[$pin yMin] - [$box yMin]}] bottom \
                [expr {[$box yMax] - [$pin yMax]}] top \
                [expr {[$pin xMin] - [$box xMin]}] left \
                [expr {[$box xMax] - [$pin xMax]}] right]
            set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
            switch $edge {
                bottom {set rect [list [expr {[$pin xMin] - $side}] [expr {[$box yMin] - $depth}] [expr {[$pin xMax] + $side}] [$box yMin]]}
                top {set rect [list [expr {[$pin xMin] - $side}] [$box yMax] [expr {[$pin xMax] + $side}] [expr {[$box yMax] + $depth}]]}
                left {set rect [list [expr {[$box xMin] - $depth}] [expr {[$pin yMin] - $side}] [$box xMin] [expr {[$pin yMax] + $side}]]}
                right {set rect [list [$box xMax] [expr {[$pin yMin] - $side}] [expr {[$box xMax] + $depth}] [expr {[$pin yMax] + $side}]]}
            }
            foreach layer $layers {
                lappend made [odb::dbObstruction_create $block $layer {*}$rect]
            }
            incr pins
        }
    }
    puts "trunks: met3 and met4 blocked in front of $pins macro pins for the trunk route"
    return $made
}

proc trunk::release_macro_pins {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "trunks: [llength $obstructions] blockages in front of the macro pins removed"
}
