# Shared by the sessions of the repair stage (eco.tcl, eco_repair.tcl,
# eco_route.tcl).
namespace eval eco {}

# The status that a session leaves for the driver (eco.tcl).
proc eco::status {text} {
    global build_dir
    set channel [open $build_dir/11_eco.status w]
    puts $channel $text
    close $channel
}
