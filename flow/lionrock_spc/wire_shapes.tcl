# Shapes of a routed wire, its patches included.
#
# The detailed router stores a patch (a short piece of metal that it adds at
# a via stack, for example to meet the minimum area) as a RECT entry of the
# wire, and odb's path iterator does not return those entries. A held net
# whose shapes come from the path iterator alone loses its patches: on the
# trunk pass of run r17, each of the 616 trunk nets had one or two (927 in
# all, every one of them met3), and a signal routed beside a held trunk in
# the second pass ended 0.185 um from one of them, a met3 spacing fault that
# the router could not see (trial B of run r20). The RECT entries are read
# here from the wire's own opcodes.
#
# Each RECT that the router writes follows a PATH entry (its layer) and a
# point (an X and a Y entry), and gives its corners relative to that point.
# A RECT in any other place stops the flow, since its layer and origin are
# not known here.

namespace eval wire {}

# Returns {layer xMin yMin xMax yMax} for each RECT entry of WIRE.
proc wire::patch_rects {wire} {
    set tech [ord::get_db_tech]
    set layers [dict create]
    foreach layer [$tech getLayers] {
        dict set layers [$layer getId] $layer
    }
    # Opcode values of odb's wire encoding (low five bits)
    set op_path 0
    set op_x 4
    set op_y 5
    set op_rect 14
    set rects {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 31) != $op_rect} continue
        if {$i < 3 || $i + 3 >= $count
            || ([$wire getOpcode [expr {$i - 3}]] & 31) != $op_path
            || ([$wire getOpcode [expr {$i - 2}]] & 31) != $op_x
            || ([$wire getOpcode [expr {$i - 1}]] & 31) != $op_y} {
            error "wire: net [[$wire getNet] getName] has a RECT entry at $i that does not follow a path start"
        }
        set layer_id [$wire getData [expr {$i - 3}]]
        if {![dict exists $layers $layer_id]} {
            error "wire: net [[$wire getNet] getName] has a RECT entry at $i on unknown layer id $layer_id"
        }
        set x [$wire getData [expr {$i - 2}]]
        set y [$wire getData [expr {$i - 1}]]
        lappend rects [list [dict get $layers $layer_id] \
            [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
            [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
    }
    return $rects
}

# Returns the shapes of WIRE: {via VIA X Y} for each via (a tech via or a
# block via) and {rect LAYER xMin yMin xMax yMax} for each segment, from the
# path iterator, and for each patch, from wire::patch_rects.
proc wire::shapes {wire} {
    set shapes {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via $x $y]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    foreach rect [wire::patch_rects $wire] {
        lappend shapes [linsert $rect 0 rect]
    }
    return $shapes
}
