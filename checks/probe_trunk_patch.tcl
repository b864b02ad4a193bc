# Probe of check-trunks: a copy of a routed database with one stray patch.
#
# The first trunk net (by name) gets a met3 patch of 0.3 x 0.3 um, 30 um
# left of its leftmost pin, at no pin and no via, and outside its wire
# unless the wire runs there (the probe then fails).
# check-trunks must then fail with a patch fault on that net
# (make probe-trunk-patch).

set database $::env(TRUNK_DB)
set output $::env(PROBE_DB)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met3 [$tech findLayer met3]
set target ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
        set target $net
        break
    }
}
if {$target eq ""} {
    puts "probe: FAIL no routed trunk net in $database"
    exit 1
}
set x ""
foreach iterm [$target getITerms] {
    set box [$iterm getBBox]
    if {$x eq "" || [$box xMin] < $x} {
        set x [$box xMin]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set x [expr {$x - 30000}]
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath $met3 ROUTED
$encoder addPoint $x $y
$encoder addRect 0 -150 300 150
$encoder end
write_db $output
puts "probe: stray met3 patch on [$target getName] at ([expr {$x / 1000.0}] [expr {$y / 1000.0}]) in [file tail $output]"
