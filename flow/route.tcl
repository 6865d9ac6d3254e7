source [file dirname [info script]]/common.tcl

read_db $build/6_cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 \
    -congestion_report_file $build/reports/7_route_congestion.rpt \
    -verbose

# PORT BUDGETS
# The port reference register is chosen with the global-route wires in, as
# sign-off chooses it with extracted ones.
estimate_parasitics -global_routing
read_constraints $flow_dir/dcu_func.sdc
estimate_parasitics -global_routing

# REPAIR AT GLOBAL ROUTE
# As in the earlier stages, scan_en is left free for hold repair. Its setup is cut
# because it is constant 0 in func and timed in shift mode at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_route_congestion_incremental.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]

# TIMING AT GLOBAL ROUTE
set report $build/reports/7_global_route_timing.txt
set handle [open $report w]
puts $handle [format "%-36s %10.1f" "setup WNS, slow (ps)" [worst_slack -corner slow -max]]
puts $handle [format "%-36s %10.1f" "setup TNS, slow (ps)" [total_negative_slack -corner slow -max]]
puts $handle [format "%-36s %10.1f" "hold WNS, fast (ps)" [worst_slack -corner fast -min]]
puts $handle [format "%-36s %10.1f" "hold WNS, slow (ps)" [worst_slack -corner slow -min]]
close $handle
report_checks -path_delay max -corner slow -group_path_count 10 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/7_global_route_setup_paths.txt
puts [exec cat $report]
write_db $build/7_1_global_route.odb

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check only confirms that.
check_antennas -report_file $build/reports/7_route_antenna.rpt

# FILL
# Fill goes in before detailed routing, so that the router sees the fill cells'
# rails and no spacing is broken afterwards.
# Each Vt's rows take fill of their own implant.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement
global_connect

# DETAILED ROUTE
detailed_route \
    -output_drc $build/reports/7_route_drc.rpt \
    -output_maze $build/reports/7_route_maze.log \
    -droute_end_iter 64 \
    -verbose 1
write_db $build/7_route.odb
