source [file dirname [info script]]/common.tcl

read_db $build/5_place.odb
set_dont_use $dont_use
read_constraints $flow_dir/dcu_func.sdc
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FIRST-LEVEL GATES
# The gates on clk go in one cluster between the clk pin and the west edge, where
# the s_ pins are, and the ring gate goes beside the ring_clk pin. Detailed
# placement then legalises them.
proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set first_level {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_gate_*.u_icg $name] || [string match {gen_bank*.u_bank.u_gate_[ab].u_icg} $name]} {
        lappend first_level $inst
    }
}
set first_level [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $first_level]
if {[llength $first_level] != 14} {
    error "expected 14 first-level clock gates, found [llength $first_level]"
}

set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
lassign [port_location clk] clock_x clock_y
set cluster_x [expr {max([$core xMin] + 2 * $dbu, $clock_x - 10 * $dbu)}]
set cluster_y [expr {[$core yMin] + 2 * $row_height}]
set slot 0
foreach inst $first_level {
    set name [$inst getName]
    if {$name eq "u_gate_ring.u_icg"} {
        lassign [port_location ring_clk] x y
        set x [expr {min($x, [$core xMin] + 10 * $dbu)}]
        set y [expr {[$core yMax] - 4 * $row_height}]
    } else {
        set x [expr {$cluster_x + ($slot % 5) * 40 * $site_width}]
        set y [expr {$cluster_y + ($slot / 5) * 2 * $row_height}]
        incr slot
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "%-36s placed at %.2f %.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# CLOCK TREE
# The platform's clock wire estimate (51 ohm/um) is far above M5's 19 ohm/um,
# where the trunks go.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none
estimate_parasitics -placement
detailed_placement

# PROPAGATED CONSTRAINTS
# The SDC is read again so that the port budgets follow the built tree.
set ::clock_tree_built 1
read_constraints $flow_dir/dcu_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM sits alone behind its own gate near the root, so the tree builder
# clocks it well ahead of the flops that feed it. Delay buffers go in front of
# each SRAM clock pin until it is within 20 ps of the mean register arrival at SS.
set mean_arrival [mean_clock_arrival clk slow]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin_name "[$inst getName]/clk"
    for {set count 0} {$count < 12} {incr count} {
        set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
        set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
        if {$arrival > $mean_arrival - 20} break
        set clock_pin [$inst findITerm clk]
        set box [$clock_pin getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        set x [expr {[$inst getOrient] eq "MY" ? $x + 2 : $x - 2}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin_name] -location [list $x $y]
        estimate_parasitics -placement
    }
    puts [format "%-40s clock arrival %.1f ps, mean %.1f ps, %d buffers" $pin_name $arrival $mean_arrival $count]
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# As in placement, scan_en is left free so that the shift paths get hold repair,
# and setup from scan_en is cut because it is timed in shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# REPORTS
set_case_analysis 0 [get_ports scan_en]
set report $build/reports/6_cts_timing.txt
set handle [open $report w]
puts $handle [format "%-36s %10.1f" "setup WNS, slow (ps)" [worst_slack -corner slow -max]]
puts $handle [format "%-36s %10.1f" "setup TNS, slow (ps)" [total_negative_slack -corner slow -max]]
puts $handle [format "%-36s %10.1f" "hold WNS, fast (ps)" [worst_slack -corner fast -min]]
puts $handle [format "%-36s %10.1f" "hold TNS, fast (ps)" [total_negative_slack -corner fast -min]]
puts $handle [format "%-36s %10.1f" "hold WNS, slow (ps)" [worst_slack -corner slow -min]]
puts $handle [format "%-36s %10.1f" "mean clk arrival, slow (ps)" [mean_clock_arrival clk slow]]
puts $handle [format "%-36s %10.1f" "mean clk arrival, fast (ps)" [mean_clock_arrival clk fast]]
close $handle
report_checks -path_delay max -corner slow -group_path_count 20 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/6_cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/6_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_cts_electrical.txt
puts [exec cat $report]

write_db $build/6_cts.odb
