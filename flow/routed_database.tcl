# The port budgets count from the register nearest the mean clock arrival, so the
# SDC is read with the extracted wires in, and the wires are read again after it.
proc read_routed_timing {spef} {
    global flow_dir
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_constraints $flow_dir/dcu_func.sdc
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc endpoint_slacks {iterm} {
    set pin [get_pins [pin_name $iterm]]
    set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0] slack]
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack]
    return [list $hold $setup]
}

proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [odb::dbWirePathShape_point_get $path_shape]
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

proc top_routing_level {wire} {
    set top 0
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            set layer [[lindex $shape 1] getTopLayer]
        } else {
            set layer [lindex $shape 1]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}
