set lef [lindex $argv 0]
if {$lef eq "" || ![file readable $lef]} {
    puts stderr "pin_table: no LEF abstract '$lef' (tclsh scripts/pin_table.tcl LEF)"
    exit 1
}
set interfaces {
    "Clocks, resets, test" {clk_* rst_* test_mode scan_*}
    "Frame input" {fin_*}
    "Verdict" {vrd_*}
    "Alerts" {alt_*}
    "AXI4-Lite" {axil_*}
}

# PINS
set channel [open $lef r]
set pin ""
set pins {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set use SIGNAL
    } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        if {$x1 == 0} {
            set side west
            set position [expr {($y1 + $y2) / 2.0}]
        } elseif {$x2 == $width} {
            set side east
            set position [expr {($y1 + $y2) / 2.0}]
        } elseif {$y2 == $height} {
            set side north
            set position [expr {($x1 + $x2) / 2.0}]
        } elseif {$y1 == 0} {
            set side south
            set position [expr {($x1 + $x2) / 2.0}]
        } else {
            puts stderr "pin_table: $pin lies off the edge at ($x1 $y1)"
            exit 1
        }
        dict set pins $pin [list [string tolower $direction] $side $layer $position]
        set pin ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $channel
if {![dict size $pins]} {
    puts stderr "pin_table: $lef holds no signal pin"
    exit 1
}

# ROWS
# Bits of a bus share a row when they share direction, side and layer.
set rows {}
set listed {}
foreach {interface patterns} $interfaces {
    set groups {}
    dict for {pin info} $pins {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                set matched 1
            }
        }
        if {!$matched} continue
        dict set listed $pin 1
        lassign $info direction side layer position
        set bit ""
        regexp {^(.*)\[(\d+)\]$} $pin -> pin bit
        dict lappend groups [list $pin $direction $side $layer] [list $bit $position]
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key name direction side layer
        set bits [dict get $groups $key]
        set positions [lsort -real [lmap item $bits {lindex $item 1}]]
        set first [format %.2f [lindex $positions 0]]
        set last [format %.2f [lindex $positions end]]
        if {[lindex $bits 0 0] ne ""} {
            set numbers [lsort -integer [lmap item $bits {lindex $item 0}]]
            set name "$name\[[lindex $numbers end]:[lindex $numbers 0]\]"
        }
        set place $first
        if {$first ne $last} {
            set place "$first to $last"
        }
        lappend rows [list $interface "``$name``" $direction $side $layer [llength $bits] $place]
    }
}
set missing [lmap pin [dict keys $pins] {expr {[dict exists $listed $pin] ? [continue] : $pin}}]
if {[llength $missing]} {
    puts stderr "pin_table: pins of no interface: $missing"
    exit 1
}

# TABLE
set header {Interface Port Direction Side Layer Pins "Position (um)"}
set widths {}
foreach column {0 1 2 3 4 5 6} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
    set parts {}
    foreach cell $cells width $widths {
        lappend parts [format "%-${width}s" $cell]
    }
    return [string trimright [join $parts "  "]]
}
puts $rule
puts [table_line $header $widths]
puts $rule
set previous ""
foreach row $rows {
    if {[lindex $row 0] eq $previous} {
        set row [lreplace $row 0 0 ""]
    } else {
        set previous [lindex $row 0]
    }
    puts [table_line $row $widths]
}
puts $rule
