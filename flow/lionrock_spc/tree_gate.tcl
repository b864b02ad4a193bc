# TREE GATE READER
# Reads the global route stage's clock reports and returns the misses of the
# tree against the gate PLAN (a dict of latest, skew and slew in ns), in the
# order of the reports. Sourced by route_trunks.tcl, which stops the flow on
# any miss, and by tests/tree_gate.tcl. A report that is missing, a row that
# is absent or repeated, and a line that does not parse stop the flow too,
# since each would leave a figure of the gate unchecked.
namespace eval tree_gate {}

proc tree_gate::read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc tree_gate::number {value path what} {
    if {![string is double -strict $value]} {
        error "route: $path: $what is not a number: '$value'"
    }
    return $value
}

# 9_groute_insertion.txt: a header, a row for each clock (name, sinks, min,
# mean, max, skew, worst sink transition) and the row 'all' (min, max,
# skew). 9_groute_tree_slew.txt: 'tree_slew_ns VALUE PIN'.
# 9_groute_saved_clock.txt: clk_core on the saved guides, timed in a session
# of its own, with its 'insertion' and 'tree_slew_ns' lines.
proc tree_gate::misses {report_dir plan} {
    set misses {}
    set path $report_dir/9_groute_insertion.txt
    set rows {}
    foreach line [split [tree_gate::read_file $path] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields]} continue
        set name [lindex $fields 0]
        if {$fields eq {clock sinks min_ns mean_ns max_ns skew_ns max_slew_ns}} {
            lappend rows header
            continue
        }
        if {$name in {clk_core clk_lite} && [llength $fields] == 7} {
            foreach value [lrange $fields 1 end] what {sinks min mean max skew slew} {
                tree_gate::number $value $path "$name $what"
            }
            set sink_slew [lindex $fields end]
            if {$sink_slew > [dict get $plan slew]} {
                lappend misses "$name sink transition $sink_slew ns"
            }
        } elseif {$name eq "all" && [llength $fields] == 4} {
            lassign $fields name all_min all_max skew
            foreach value [list $all_min $all_max $skew] what {min max skew} {
                tree_gate::number $value $path "all $what"
            }
            if {$all_max > [dict get $plan latest]} {
                lappend misses "latest sink $all_max ns"
            }
            if {$skew > [dict get $plan skew]} {
                lappend misses "skew $skew ns"
            }
        } else {
            error "route: $path: line not understood: $line"
        }
        if {$name in $rows} {
            error "route: $path holds the row $name twice"
        }
        lappend rows $name
    }
    foreach name {header clk_core clk_lite all} {
        if {$name ni $rows} {
            error "route: $path has no $name row"
        }
    }

    set path $report_dir/9_groute_tree_slew.txt
    set text [string trim [tree_gate::read_file $path]]
    if {![regexp {^tree_slew_ns (\S+) (\S+)$} $text match tree_slew pin]} {
        error "route: $path holds no tree transition line: '$text'"
    }
    tree_gate::number $tree_slew $path "tree transition"
    if {$tree_slew > [dict get $plan slew]} {
        lappend misses "tree transition $tree_slew ns"
    }

    set path $report_dir/9_groute_saved_clock.txt
    set saved [tree_gate::read_file $path]
    if {![regexp -line {^insertion clk_core min (\S+) max (\S+) skew (\S+)$} $saved match saved_min saved_max saved_skew] ||
        ![regexp -line {^tree_slew_ns (\S+)} $saved match saved_slew]} {
        error "route: $path holds no insertion or tree transition"
    }
    foreach value [list $saved_min $saved_max $saved_skew $saved_slew] what {min max skew {tree transition}} {
        tree_gate::number $value $path "saved $what"
    }
    foreach {figure value} [list latest $saved_max skew $saved_skew slew $saved_slew] {
        if {$value > [dict get $plan $figure]} {
            lappend misses "$figure $value ns on the saved guides"
        }
    }
    puts "route: on the saved guides: clk_core $saved_min to $saved_max ns, skew $saved_skew ns, tree transition $saved_slew ns"
    return $misses
}
