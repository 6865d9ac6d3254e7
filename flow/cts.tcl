source [file dirname [info script]]/common.tcl

read_db $build/5_place.odb
set_dont_use $dont_use
read_constraints $flow_dir/dcu_func.sdc
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM GATES
# Each SRAM gate drives only its SRAM's clock pin (25 fF, at the top of the pin
# channel). An ICGx1 a few microns away gave 400 to 630 ps of slew at SS, so the
# gate is sized up and put beside the pin.
set db [ord::get_db]
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set gate [$block findInst [regsub {u_sram_([ab])\.u_macro$} [$inst getName] {u_gate_\1.u_icg}]]
    $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_R]
    set box [[$inst findITerm clk] getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $dbu}]
    } else {
        set x [expr {[$box xMin] - $dbu - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $x [expr {[$box yMin] - 2 * $dbu}]
    $gate setPlacementStatus PLACED
    dict set sram_gates [$inst getName] [$gate getName]
}
detailed_placement

# CLOCK TREE
# CLOCK_TREE=designed, the default, builds the tree from the gates (clock_tree.tcl).
# CLOCK_TREE=stock runs the stock builder with the patches below, as release 1.0 did.
if {$::env(CLOCK_TREE) eq "designed"} {
    source $flow_dir/clock_tree.tcl
} else {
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

    # PROPAGATED CLOCKS
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # DELAY BUFFERS
    # The tree builder balances short branches with chains of BUFx12 delay buffers, and
    # the chains ahead of the SRAM gates and the ungated registers toggle on every
    # edge. They took 2.7% of full-load power and 27% of idle power. Inside a chain a
    # BUFx4 gives about the same delay for a third of the power, so every buffer but
    # the last of a chain is swapped, and buffers come out while the chain's sinks
    # arrive more than half a stage later than before.
    proc chain_next {inst} {
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} {
            return [lindex $loads 0]
        }
        return ""
    }

    proc chain_sinks {tail limit} {
        set sinks {}
        set queue [list $tail]
        while {[llength $queue] && [llength $sinks] < $limit} {
            set inst [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match BUF* $master] || [string match ICG* $master]} {
                    lappend queue $load
                } elseif {[string equal -nocase [[$iterm getMTerm] getName] clk]} {
                    lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        return $sinks
    }

    proc sinks_arrival {sinks} {
        sta::worst_slack_cmd max
        set total 0.0
        set count 0
        foreach name $sinks {
            set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
            dict for {clock corners} $arrivals {
                set total [expr {$total + [sta::time_sta_ui [dict get $corners slow]]}]
                incr count
            }
        }
        return [expr {$count ? $total / $count : ""}]
    }

    set chains {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]] && [chain_next [$driver getInst]] ne ""} continue
        set chain [list $inst]
        while {[set next [chain_next [lindex $chain end]]] ne ""} {
            lappend chain $next
        }
        if {[llength $chain] < 3} continue
        set sinks [chain_sinks [lindex $chain end] 40]
        set before [sinks_arrival $sinks]
        if {$before eq ""} continue
        lappend chains [list $chain $sinks $before]
    }
    set swapped 0
    foreach entry $chains {
        foreach inst [lrange [lindex $entry 0] 0 end-1] {
            $inst swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
            incr swapped
        }
    }
    estimate_parasitics -placement
    set removed 0
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        set kept {}
        foreach entry $chains {
            lassign $entry chain sinks before
            set late [expr {[sinks_arrival $sinks] - $before}]
            set count [expr {min([llength $chain] - 2, int(round($late / 23.0)))}]
            for {set index 0} {$index < $count} {incr index} {
                set inst [lindex $chain end-1]
                set input_net [[$inst findITerm A] getNet]
                set output_net [[$inst findITerm Y] getNet]
                foreach iterm [$output_net getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        $iterm disconnect
                        $iterm connect $input_net
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output_net
                set chain [lreplace $chain end-1 end-1]
                incr removed
                set changed 1
            }
            lappend kept [list $chain $sinks $before]
        }
        set chains $kept
        if {!$changed} break
        estimate_parasitics -placement
    }
    puts "delay buffers: [llength $chains] chains, $swapped swapped to BUFx4, $removed removed"
    foreach entry $chains {
        lassign $entry chain sinks before
        puts [format "  %-24s %2d buffers, sinks at %.1f ps, %.1f ps before" [[lindex $chain 0] getName] \
            [llength $chain] [sinks_arrival $sinks] $before]
    }

    # SRAM CLOCKS
    # The SRAM gates are sinks at the first level of the tree. Should the tree
    # builder's balancing leave one more than 20 ps ahead of the mean register
    # arrival at SS, delay buffers go in front of its clock pin, which also gives the
    # gate's enable that time back.
    set mean_arrival [mean_clock_arrival clk slow]
    dict for {sram gate} $sram_gates {
        set inserted 0
        for {set round 0} {$round < 5} {incr round} {
            set vertex [lindex [[get_pins $sram/clk] vertices] 0]
            set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
            set count [expr {int(($mean_arrival - 10 - $arrival) / 30)}]
            if {$arrival > $mean_arrival - 20 || $count < 1} break
            lassign [[$block findInst $gate] getLocation] x y
            set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]]
            for {set step 0} {$step < $count} {incr step} {
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
                    -buffer_name sram_clock_delay -net_name sram_clock_delay -location $location
            }
            incr inserted $count
            estimate_parasitics -placement
        }
        puts [format "%-40s clock arrival %.1f ps, mean %.1f ps, %d buffers" $sram $arrival $mean_arrival $inserted]
    }

    # UNGATED REGISTERS
    # The tree builder holds back the ungated registers (synchronisers, reset
    # synchronisers and the valid bits that drive gate enables) through a chain of
    # about 18 delay buffers, which left them 60 ps after the mean arrival at SS.
    # Many of them are on port paths, so buffers come out of that chain, nearest the
    # registers first, until they are within 10 ps of the mean.
    set reference [[$block findInst u_core_reset_sync.u_stage_first] findITerm CLK]
    for {set removed 0} {$removed < 6} {incr removed} {
        set mean_arrival [mean_clock_arrival clk slow]
        set vertex [lindex [[get_pins u_core_reset_sync.u_stage_first/CLK] vertices] 0]
        set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
        if {$arrival < $mean_arrival + 10} break
        set net [$reference getNet]
        set delay_buffer ""
        while {$delay_buffer eq ""} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "no delay buffer ahead of u_core_reset_sync.u_stage_first"
            }
            if {[string match delaybuf_* [$driver getName]]} {
                set delay_buffer $driver
            } else {
                set net [[$driver findITerm A] getNet]
            }
        }
        set input_net [[$delay_buffer findITerm A] getNet]
        set output_net [[$delay_buffer findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $delay_buffer} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        puts "removed [$delay_buffer getName]: ungated registers at [format %.1f $arrival] ps, mean [format %.1f $mean_arrival] ps"
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $output_net
        estimate_parasitics -placement
    }
    detailed_placement
    estimate_parasitics -placement
}

# PORT BUDGETS
# The SDC is read again so that the port budgets count from the register nearest
# the mean arrival of the finished tree, as at sign-off. Read straight after the
# tree builder, it chose a register that the edits above and the wires then moved
# off the mean, and repair put up to 13 hold buffers on a t_ port path (run 11).
read_constraints $flow_dir/dcu_func.sdc
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 \
    > $build/reports/6_cts_before_repair_paths.txt
puts [format "before repair: setup WNS %.1f ps, hold WNS %.1f ps (fast)" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# TIMING REPAIR
# As in placement, scan_en is left free so that the shift paths get hold repair.
# Its setup is cut because it is constant 0 in func and timed in shift mode at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
# The designed tree needs no more than 5 ps of hold margin here: with 15 ps, its
# CTS stage took 3,848 hold buffers against 1,611 (runs record 14).
set hold_margin [expr {$::env(CLOCK_TREE) eq "designed" ? 5 : 15}]
repair_timing -hold -hold_margin $hold_margin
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
set enables {}
foreach gate [get_cells -hierarchical *u_icg] {
    lappend enables [get_pins [get_full_name $gate]/ENA]
}
report_checks -path_delay max -corner slow -to $enables -group_path_count 100 -format end -digits 1 \
    > $build/reports/6_cts_gate_enables.txt
puts [exec cat $report]

write_db $build/6_cts.odb
