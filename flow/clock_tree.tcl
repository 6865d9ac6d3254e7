# CLOCK TREE FROM THE GATES
# The gates and registers are found from each clock port. Under every gate the
# registers get leaf buffers of at most 20 within 25 um, and levels of buffers of
# at most eight loads join the leaves until the gate drives one buffer, which
# keeps the gate's own output fast. The trunk runs from a buffer at the clock pin
# to one buffer at the centroid of the first-level gates. The branches are then
# balanced from the root down with delay buffers.
set_wire_rc -clock -layer M5
set leaf_limit 20
set leaf_span [expr {25 * $dbu}]
set mid_limit 8
set mid_span [expr {60 * $dbu}]
set upper_limit 8
set upper_span [expr {120 * $dbu}]
set gate_move_limit [expr {50 * $dbu}]
set delay_step 30.0
set sram_lead 40.0
set port_lead 25.0
set clock_count 0

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match ICG* $master] || [string match BUF* $master]}]
}

proc output_net {inst} {
    set pin [expr {[is_gate $inst] ? "GCLK" : "Y"}]
    return [[$inst findITerm $pin] getNet]
}

proc input_pin {inst} {
    return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength $items]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Items are {iterm x y}. A set is halved at the median of its longer side until
# every part holds at most limit items and spans at most span on either side.
proc bisect {items limit span} {
    set xs [lsort -real [lmap item $items {lindex $item 1}]]
    set ys [lsort -real [lmap item $items {lindex $item 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] < 2 || ([llength $items] <= $limit && max($width, $height) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

proc place_centred {inst place} {
    set master [$inst getMaster]
    lassign $place x y
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc add_buffer {master prefix place source loads} {
    global block db clock_count
    incr clock_count
    set name ${prefix}_$clock_count
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    place_centred $inst $place
    return $inst
}

proc load_items {loads} {
    lmap iterm $loads {list $iterm {*}[centre [$iterm getInst]]}
}

# Registers on a net get leaf buffers. A net that only feeds a macro, or a gate,
# keeps its loads.
proc build_leaves {net} {
    global leaf_limit leaf_span
    set registers {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {![is_tree_cell $inst] && ![[$inst getMaster] isBlock]} {
            lappend registers $iterm
        }
    }
    set leaves {}
    if {![llength $registers]} {
        return $leaves
    }
    foreach cluster [bisect [load_items $registers] $leaf_limit $leaf_span] {
        lappend leaves [add_buffer BUFx6f_ASAP7_75t_L clock_leaf [centroid $cluster] $net [lmap item $cluster {lindex $item 0}]]
    }
    return $leaves
}

# Levels of buffers go in under a driver until it drives at most top loads. The
# first level takes BUFx12 buffers of at most mid_limit loads within mid_span, the
# levels above BUFx16f buffers of at most upper_limit loads within upper_span.
# Each buffer sits at the centroid of its loads.
proc build_levels {net top} {
    global mid_limit mid_span upper_limit upper_span
    set master BUFx12_ASAP7_75t_L
    set limit $mid_limit
    set span $mid_span
    while {[llength [clock_loads $net]] > $top} {
        set items [load_items [clock_loads $net]]
        foreach cluster [bisect $items $limit $span] {
            add_buffer $master clock_mid [centroid $cluster] $net [lmap item $cluster {lindex $item 0}]
        }
        set master BUFx16f_ASAP7_75t_L
        set limit $upper_limit
        set span [expr {max($span, $upper_span)}]
    }
    return [lmap iterm [clock_loads $net] {$iterm getInst}]
}

# A gate moves towards the centroid of its loads, at most gate_move_limit, to
# keep its enable path short.
proc move_gate {gate loads} {
    global gate_move_limit
    lassign [centre $gate] x y
    lassign [centroid [load_items $loads]] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    set share [expr {$distance > $gate_move_limit ? $gate_move_limit / $distance : 1.0}]
    place_centred $gate [list [expr {$x + $share * ($cx - $x)}] [expr {$y + $share * ($cy - $y)}]]
}

proc size_gate {gate loads sizes} {
    global db
    set count [llength $loads]
    foreach {limit master} $sizes {
        if {$count <= $limit} break
    }
    $gate swapMaster [$db findMaster $master]
}

# GATES BY LEVEL
# The SRAM gates stay beside their SRAM's clock pin.
set clock_ports {clk ring_clk}
set first_level {}
set second_level {}
foreach port $clock_ports {
    foreach iterm [clock_loads [$block findNet $port]] {
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            lappend first_level $inst
        }
    }
}
foreach gate $first_level {
    foreach iterm [clock_loads [output_net $gate]] {
        if {[is_gate [$iterm getInst]]} {
            lappend second_level [$iterm getInst]
        }
    }
}
puts "clock gates: [llength $first_level] first level, [llength $second_level] second level"

# SECOND LEVEL
foreach gate $second_level {
    set net [output_net $gate]
    build_leaves $net
    set loads [build_levels $net 1]
    move_gate $gate [lmap load $loads {input_pin $load}]
    $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_R]
}

# FIRST LEVEL
foreach gate $first_level {
    set net [output_net $gate]
    build_leaves $net
    set loads [clock_loads $net]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }
    set loads [build_levels $net 1]
    move_gate $gate [lmap load $loads {input_pin $load}]
    $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_R]
}

# TRUNK
# A buffer on the clock pin keeps the port's wire short. It feeds one trunk
# buffer at the centroid of the first-level gates, which also feeds two buffers
# over the SRAM gates, one for each half of the row. No trunk wire is longer than
# repeater_length, so the wires carry no more delay than a stage.
proc drives_macro {iterm} {
    set inst [$iterm getInst]
    if {![is_gate $inst]} {
        return 0
    }
    foreach load [clock_loads [output_net $inst]] {
        if {[[[$load getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc add_repeaters {net length} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [centre $driver] x y
    foreach iterm [clock_loads $net] {
        lassign [centre [$iterm getInst]] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        set count [expr {int(ceil($distance / $length)) - 1}]
        set source $net
        for {set step 1} {$step <= $count} {incr step} {
            set share [expr {double($step) / ($count + 1)}]
            set place [list [expr {$x + $share * ($load_x - $x)}] [expr {$y + $share * ($load_y - $y)}]]
            set repeater [add_buffer BUFx16f_ASAP7_75t_L clock_repeater $place $source [list $iterm]]
            set source [output_net $repeater]
        }
    }
}

set repeater_length [expr {80 * $dbu}]
set roots {}
foreach port $clock_ports {
    set net [$block findNet $port]
    set leaves [build_leaves $net]
    foreach group [bisect [load_items [lmap leaf $leaves {input_pin $leaf}]] $upper_limit $upper_span] {
        add_buffer BUFx12_ASAP7_75t_L clock_mid [centroid $group] $net [lmap item $group {lindex $item 0}]
    }
    set sram_gates {}
    set logic_loads {}
    foreach iterm [clock_loads $net] {
        if {[drives_macro $iterm]} {
            lappend sram_gates $iterm
        } else {
            lappend logic_loads $iterm
        }
    }
    set trunk [add_buffer BUFx24_ASAP7_75t_L clock_trunk [centroid [load_items $logic_loads]] $net $logic_loads]
    if {[llength $sram_gates]} {
        foreach half [bisect [load_items $sram_gates] [expr {([llength $sram_gates] + 1) / 2}] [expr {1000 * $dbu}]] {
            add_buffer BUFx16f_ASAP7_75t_L clock_trunk [centroid $half] [output_net $trunk] [lmap item $half {lindex $item 0}]
        }
    }
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set root [add_buffer BUFx16f_ASAP7_75t_L clock_root $place $net [clock_loads $net]]
    lappend roots $root
    add_repeaters [output_net $root] $repeater_length
    add_repeaters [output_net $trunk] $repeater_length
}
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Each tree cell's lateness is the latest mean arrival of the registers under a
# leaf of its subtree, at SS. The port registers and the SRAM
# clock pins count as late by their lead, so that they end that much early: the
# port registers of s_ and t_ take an input with no minimum delay, and the SRAMs
# need 50 ps of hold on every input.
proc port_register {inst} {
    set net [[$inst findITerm D] getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[string match {[st]_*} [$bterm getName]]} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set corners [lindex [dict values $arrivals] 0]
    return [sta::time_sta_ui [dict get $corners slow]]
}

proc lateness {inst} {
    global lead_of late_of sram_lead port_lead
    if {[info exists late_of($inst)]} {
        return $late_of($inst)
    }
    set late -1e9
    set sinks {}
    set lead 0.0
    foreach iterm [clock_loads [output_net $inst]] {
        set load [$iterm getInst]
        if {[is_tree_cell $load]} {
            set late [expr {max($late, [lateness $load])}]
        } elseif {[[$load getMaster] isBlock]} {
            set late [expr {max($late, [pin_arrival $iterm] + $sram_lead)}]
        } else {
            lappend sinks [pin_arrival $iterm]
            if {[port_register $load]} {
                set lead $port_lead
            }
        }
    }
    if {[llength $sinks]} {
        set leaf_late [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks] + $lead}]
        lappend ::leaf_lateness [list $leaf_late [llength $sinks]]
        set late [expr {max($late, $leaf_late)}]
    }
    set late_of($inst) $late
    return $late
}

# Delay for a gate's subtree goes in after the gate, where it is switched off
# with the gate, except behind an SRAM gate, whose own drive the SRAM's clock
# pin needs.
proc insert_delay {inst count} {
    if {[is_gate $inst]} {
        set loads [clock_loads [output_net $inst]]
        if {[llength $loads] == 1 && [is_tree_cell [[lindex $loads 0] getInst]]} {
            set inst [[lindex $loads 0] getInst]
        }
    }
    set pin [input_pin $inst]
    set place [centre $inst]
    for {set step 0} {$step < $count} {incr step} {
        set source [$pin getNet]
        add_buffer BUFx2_ASAP7_75t_R clock_delay $place $source [list $pin]
    }
}

set inserted 0
# The target leaves the latest 3% of the registers late rather than delay the
# rest for them.
proc target_arrival {root} {
    set ::leaf_lateness {}
    lateness $root
    set total 0
    foreach leaf $::leaf_lateness {
        incr total [lindex $leaf 1]
    }
    set count 0
    foreach leaf [lsort -real -index 0 $::leaf_lateness] {
        incr count [lindex $leaf 1]
        if {$count >= 0.97 * $total} {
            return [lindex $leaf 0]
        }
    }
}

# Each level is balanced in two passes, the first with a long step so that no
# branch is pushed past the target, since a delay buffer's own wire adds to it.
foreach root $roots {
    array unset late_of
    sta::worst_slack_cmd max
    set target [target_arrival $root]
    set level [list $root]
    while {[llength $level]} {
        foreach step [list [expr {1.5 * $delay_step}] $delay_step] {
            array unset late_of
            sta::worst_slack_cmd max
            foreach inst $level {
                set count [expr {int(floor(($target - [lateness $inst]) / $step + 0.2))}]
                if {$count > 0} {
                    insert_delay $inst $count
                    incr inserted $count
                }
            }
            estimate_parasitics -placement
        }
        set next {}
        foreach inst $level {
            foreach iterm [clock_loads [output_net $inst]] {
                if {[is_tree_cell [$iterm getInst]]} {
                    lappend next [$iterm getInst]
                }
            }
        }
        set level $next
    }
    puts [format "%s: balanced to %.1f ps at SS" [[[input_pin $root] getNet] getName] $target]
}
puts "clock tree: $clock_count cells added, $inserted of them delay buffers"
detailed_placement
estimate_parasitics -placement
