source [file dirname [info script]]/common.tcl

read_db $build/4_global_place.odb
set_dont_use $dont_use
read_constraints $flow_dir/dcu_func.sdc
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair runs with scan_en free, so that the shift paths into SI get hold repair.
# scan_en is constant 0 in func, so its setup is cut under the 1 ns func clock.
# Sign-off times it in shift mode at 10 ns, to every SE pin and clock gate, against
# its 4 ns input budget. The func case analysis is put back for the reports.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# SPARE CELLS
if {$::env(SPARES) eq "clusters"} {
    source $flow_dir/spares.tcl
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired to 20 ps of margin, which the clock tree's skew will take back.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/5_place_grid_$net.rpt
}

# REPORTS
set_case_analysis 0 [get_ports scan_en]
set report $build/reports/5_place_timing.txt
set handle [open $report w]
puts $handle [format "%-36s %10.1f" "setup WNS, slow (ps)" [worst_slack -corner slow -max]]
puts $handle [format "%-36s %10.1f" "setup TNS, slow (ps)" [total_negative_slack -corner slow -max]]
puts $handle [format "%-36s %10.1f" "hold WNS, fast (ps)" [worst_slack -corner fast -min]]
puts $handle [format "%-36s %10.1f" "hold TNS, fast (ps)" [total_negative_slack -corner fast -min]]
puts $handle [format "%-36s %10.1f" "hold WNS, slow (ps)" [worst_slack -corner slow -min]]
close $handle
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 20 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/5_place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 \
    -fields {slew cap fanout input_pins} -digits 1 > $build/reports/5_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.txt

# Static drop estimate at 10% input activity, with the SRAMs at their Liberty
# power (about 2 mW each at SS, half the 4 mW of the budget).
set_power_activity -input -activity 0.1
report_power -corner slow > $build/reports/5_place_power.txt
set handle [open $build/reports/5_place_ir.txt w]
foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -corner slow -source_type BUMPS
    puts $handle [utl::teeStringEnd]
}
close $handle

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [open $build/reports/5_place_cells.txt w]
puts $handle [format "%-32s %10d" "placed cells (no taps)" $cells]
puts $handle [format "%-32s %10.1f" "cell area (um2)" $cell_area]
puts $handle [format "%-32s %10.1f" "tap area (um2)" $tap_area]
puts $handle [format "%-32s %10.1f" "SRAM area (um2)" $macro_area]
puts $handle [format "%-32s %10.1f" "core area (um2)" $core_area]
puts $handle [format "%-32s %10.1f" "utilisation (%)" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $handle [format "%-32s %10d" "SLVT cells" $slvt]
puts $handle [format "%-32s %10.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
close $handle
puts [exec cat $report $build/reports/5_place_cells.txt]

write_db $build/5_place.odb
write_def $build/5_place.def
