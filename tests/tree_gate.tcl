# The tree gate's reader (flow/lionrock_spc/tree_gate.tcl) on the cases in
# tests/cases/tree_gate: each case must give the misses or the error that
# its 'expect' file names. Run with tclsh from the project's root
# (make test-tree-gate); exits 1 when a case does not.
set root [file normalize [file dirname [info script]]/..]
source $root/flow/lionrock_spc/tree_gate.tcl

# The gate of the flow's tree plan, as clock_estimate.tcl sets it.
set channel [open $root/flow/lionrock_spc/clock_estimate.tcl r]
set text [read $channel]
close $channel
if {![regexp -line {^set tree_gate (\{[^\}]*\})$} $text match plan]} {
    puts "tree-gate: FAIL clock_estimate.tcl sets no tree_gate"
    exit 1
}
set plan [lindex $plan 0]
puts "tree-gate: plan $plan"

set failed 0
set cases [lsort [glob -type d $root/tests/cases/tree_gate/*]]
if {![llength $cases]} {
    puts "tree-gate: FAIL no case found"
    exit 1
}
foreach case $cases {
    set name [file tail $case]
    set channel [open $case/expect r]
    set expect [string trim [read $channel]]
    close $channel
    if {[catch {tree_gate::misses $case $plan} result]} {
        set got "error: $result"
        set ok [expr {[string match "error: *" $expect] && [string first [string range $expect 7 end] $result] >= 0}]
    } else {
        set got "misses: [join $result |]"
        set ok [expr {$got eq $expect || ($result eq {} && $expect eq "misses:")}]
    }
    if {$ok} {
        puts "PASS $name: $got"
    } else {
        puts "FAIL $name: got '$got', expected '$expect'"
        incr failed
    }
}
puts "tree-gate: [expr {[llength $cases] - $failed}] of [llength $cases] cases passed"
exit [expr {$failed > 0}]
