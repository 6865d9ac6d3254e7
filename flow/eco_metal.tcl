source [file dirname [info script]]/common.tcl
source $flow_dir/routed_database.tcl

set base $build/8_final
set stage 9_eco_metal
set edits_file $::env(ECO_EDITS)

# BASE
# The edit list names the base that it was chosen on by the checksum of its DEF.
# A list applied to any other base would mend paths that may no longer be the
# weakest, so the stage stops.
set base_sum [lindex [exec sha256sum $base.def] 0]
set handle [open $edits_file]
set chosen_on ""
regexp -line {^# base sha256 ([0-9a-f]{64})$} [read $handle] -> chosen_on
close $handle
if {$chosen_on eq ""} {
    error "$edits_file names no base (a line '# base sha256 <checksum of 8_final.def>')"
}
if {$chosen_on ne $base_sum} {
    error "$edits_file was chosen on base $chosen_on, but $base.def is $base_sum: choose the edits again on this base"
}

read_db $base.odb
set_dont_use $dont_use
set ::clock_tree_built 1
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_routed_timing $base.spef

# EDIT LIST
# One edit a line: number, kind, pin, spare kind, count, reason. A hold edit puts
# count spares in series ahead of the pin. An isolate edit moves the loads named
# in the pin field (comma separated) behind one spare, driven from their net.
set edits {}
set handle [open $edits_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "$edits_file:$number: expected 6 tab-separated fields, found [llength $fields]"
    }
    lassign $fields edit kind pins spare count reason
    if {$kind ni {hold isolate} || ![string is integer -strict $count] || $count < 1} {
        error "$edits_file:$number: cannot read edit $edit"
    }
    set iterms {}
    foreach name [split $pins ,] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "$edits_file:$number: pin $name matches [llength $pin] pins"
        }
        lappend iterms [sta::sta_to_db_pin $pin]
    }
    lappend edits [list $edit $kind $iterms $spare $count]
}
close $handle
if {![llength $edits]} {
    error "$edits_file holds no edit"
}


# SLACK BEFORE
# An isolate edit is judged on the loads that stay on the net as well.
set before {}
foreach item $edits {
    lassign $item edit kind iterms
    set watched $iterms
    if {$kind eq "isolate"} {
        foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
            if {[$iterm isInputSignal] && $iterm ni $iterms} {
                lappend watched $iterm
            }
        }
    }
    foreach iterm $watched {
        dict set before $edit [pin_name $iterm] [endpoint_slacks $iterm]
    }
}
set summary_before [list [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]

# FREE SPARES
# A spare is free while every input sits on its cluster's tie net and its output
# is open.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {kind x y} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]] || ![is_free $inst]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind is left"
    }
    return $best
}

proc take_spare {inst} {
    set tie ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set tie [$iterm getNet]
        }
    }
    $tie setDoNotTouch 0
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    dict set ::touched [$tie getName] $tie
    return $tie
}

proc pin_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# EDITS
# The changed nets are routed incrementally on the base's routing, with every
# other net a signal net, so that the router checks every rule against them.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set touched {}
set used {}
set ties {}
set new_nets 0
foreach item $edits {
    lassign $item edit kind iterms spare count
    set net [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        if {[$iterm getNet] ne $net} {
            error "edit $edit: the pins of an isolate edit must share one net"
        }
    }
    dict set touched [$net getName] $net
    lassign [pin_centre $iterms] x y
    set driven $net
    for {set index 0} {$index < $count} {incr index} {
        set inst [nearest_spare $spare $x $y]
        lappend ties [take_spare $inst]
        set output [incr new_nets]
        set next [odb::dbNet_create $block eco_metal_net_$output]
        $next setSigType SIGNAL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $driven
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $next
            }
        }
        $inst setDoNotTouch 1
        dict set touched [$next getName] $next
        lappend used [list $edit [$inst getName]]
        set driven $next
        lassign [pin_centre [list [lindex [$inst getITerms] 0]]] x y
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $driven
    }
}
foreach tie $ties {
    $tie setDoNotTouch 1
}
puts "[llength $used] spares taken, [dict size $touched] nets to route again"

# ROUTING
# A fix should change M1 to M4 only. The router cannot be given that range on a
# routed database: it stops on other nets' guides above its top layer (DRT-0155)
# and on nets already routed above it (DRT-0415), and with those nets special it
# does not check corner spacing against them (runs record 17). So it routes on the
# base's range with every other net a signal net, the changed nets' guides are
# lowered to M4 and below, and every cut from V4 up is blocked except at the base's
# own cuts (HELD CUT LAYERS), so that no new wire can reach M5. The highest layer
# of the changed nets is reported.
set eco_top_layer M4
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]

# A touched net loses its old wires, so those must lie within the fix's layers.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[top_routing_level $wire] > $top_level} {
        error "net $name runs above $eco_top_layer in the base, so an edit on it would change a held layer"
    }
    odb::dbWire_destroy $wire
}
global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
dict for {name net} $touched {
    set guides {}
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set via_layer [$guide getViaLayer]
        set level [$layer getRoutingLevel]
        if {$level > $top_level} {
            set level [expr {$level % 2 == $top_level % 2 ? $top_level : $top_level - 1}]
            set layer [$tech findRoutingLayer $level]
            set via_layer $layer
        }
        set box [$guide getBox]
        lappend guides [list $layer $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
}
# HELD CUT LAYERS
# Every cut layer above the fix's top layer within the router's range (V4 to V6)
# is blocked everywhere except around the base's cuts, which keep 40 nm clear:
# cut spacing is 34 nm on these layers, so the base's cuts meet no blockage and no
# new cut fits beside one. The blockages are removed again after routing.
set cut_margin [expr {round(0.040 * $dbu)}]
set die [$block getDieArea]
set held_cuts {}
for {set level [expr {$top_level + 1}]} {$level <= [[$tech findLayer M7] getRoutingLevel]} {incr level} {
    lappend held_cuts [[$tech findRoutingLayer [expr {$level - 1}]] getUpperLayer]
}
set cut_boxes [dict create]
foreach cut $held_cuts {
    dict set cut_boxes [$cut getName] {}
}
proc add_via_cuts {via x y} {
    upvar cut_boxes cut_boxes cut_margin margin
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $cut_boxes [$layer getName]]} continue
        dict lappend cut_boxes [$layer getName] [odb::newSetFromRect \
            [expr {$x + [$box xMin] - $margin}] [expr {$y + [$box yMin] - $margin}] \
            [expr {$x + [$box xMax] + $margin}] [expr {$y + [$box yMax] + $margin}]]
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                add_via_cuts {*}[lrange $shape 1 3]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            set origin [$sbox getViaXY]
            add_via_cuts $via [lindex $origin 0] [lindex $origin 1]
        }
    }
}
set blockages {}
foreach cut $held_cuts {
    set kept [odb::orSets [dict get $cut_boxes [$cut getName]]]
    set free [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $kept]
    set count 0
    foreach rect [odb::getRectangles $free] {
        lappend blockages [odb::dbObstruction_create $block $cut \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        incr count
    }
    puts "[$cut getName]: [llength [dict get $cut_boxes [$cut getName]]] base cuts kept, $count blockages"
}
unset cut_boxes

set report $build/reports/${stage}_drc.rpt
file delete -force $report
utl::teeStringBegin
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set output [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $output]
if {![llength $counts]} {
    error "detailed_route reported no violation count"
}
if {[lindex $counts end] != 0} {
    error "[lindex $counts end] router violations after the metal-only ECO, see $report"
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
set highest 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $wire eq "NULL"} {
        error "net $name was left unrouted"
    }
    if {$wire ne "NULL"} {
        set highest [expr {max($highest, [top_routing_level $wire])}]
    }
}
puts "highest layer of the changed nets: [[$tech findRoutingLayer $highest] getName]"
global_connect

# DATABASE, NETLIST AND PARASITICS
# As in the finish stage, the database is written before extraction.
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_routed_timing $build/$stage.spef

# REPORTS
set handle [open $build/reports/${stage}_edits.txt w]
puts $handle [format "%-5s %-56s %10s %10s %10s %10s" edit pin "hold FF" "after" "setup SS" "after"]
dict for {edit pins} $before {
    dict for {pin slacks} $pins {
        lassign $slacks hold setup
        lassign [endpoint_slacks [sta::sta_to_db_pin [get_pins $pin]]] hold_after setup_after
        puts $handle [format "%-5s %-56s %10.1f %10.1f %10.1f %10.1f" $edit $pin $hold $hold_after $setup $setup_after]
    }
}
puts $handle ""
puts $handle "spares taken:"
foreach entry $used {
    puts $handle "  edit [lindex $entry 0]: [lindex $entry 1]"
}
puts $handle "nets routed again: [join [lsort [dict keys $touched]] {, }]"
puts $handle "highest layer of the changed nets: [[$tech findRoutingLayer $highest] getName]"
puts $handle ""
puts $handle [format "%-36s %10s %10s" "" "base" "ECO"]
foreach label {"setup WNS, slow (ps)" "hold WNS, fast (ps)" "hold WNS, slow (ps)"} \
        value [list [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]] \
        start $summary_before {
    puts $handle [format "%-36s %10.1f %10.1f" $label $start $value]
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 20 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${stage}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.txt
puts [exec cat $build/reports/${stage}_edits.txt]
