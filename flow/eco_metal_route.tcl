source [file dirname [info script]]/common.tcl
source $flow_dir/routed_database.tcl

set stage 9_eco_metal
source $build/${stage}_first.tcl
read_db $build/${stage}_first.odb
set_dont_use $dont_use
set ::clock_tree_built 1
set_parasitics
set block [ord::get_db_block]
set eco_top_layer M4
set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]

# SECOND PASS
# The router does not apply corner spacing against special wires, and the first
# trial left six such violations with held nets at sign-off. This pass gives every
# net that lies on M4 and below back to the router as a signal net, with its base
# guides, so that it finds and mends them. Nets with wires above M4 stay special,
# because the router refuses a net routed outside its layers (DRT-0415).
set tech [ord::get_db_tech]
set touched {}
foreach name $touched_names { dict set touched $name 1 }
set held {}
set lowered 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[top_routing_level $wire] > $top_level} {
        lappend held [hold_special $net]
        continue
    }
    set boxes {}
    set above 0
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set via_layer [$guide getViaLayer]
        set level [$layer getRoutingLevel]
        if {$level > $top_level} {
            set level [expr {$level % 2 == $top_level % 2 ? $top_level : $top_level - 1}]
            set layer [$tech findRoutingLayer $level]
            set via_layer $layer
            set above 1
        }
        set box [$guide getBox]
        lappend boxes [list $layer $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {!$above} continue
    incr lowered
    $net clearGuides
    foreach item $boxes {
        lassign $item layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
}
puts "second pass: [llength $held] nets held as special wires, guides lowered on $lowered nets"
clear_access_points $block
set_routing_layers -signal M2-$eco_top_layer -clock M2-$eco_top_layer
set report $build/reports/${stage}_second_drc.rpt
file delete -force $report
utl::teeStringBegin
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set output [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $output]
if {![llength $counts]} {
    error "detailed_route reported no violation count"
}
if {[lindex $counts end] != 0} {
    error "[lindex $counts end] router violations after the second pass, see $report"
}
release_special $held
foreach name $touched_names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $wire eq "NULL"} {
        error "net $name was left unrouted"
    }
    if {$wire ne "NULL" && [top_routing_level $wire] > $top_level} {
        error "net $name was routed above $eco_top_layer"
    }
}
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
puts $handle "nets routed again: [join [lsort $touched_names] {, }]"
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
