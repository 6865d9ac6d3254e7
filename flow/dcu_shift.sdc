# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports t_ready]
set_load 4 [get_ports {m_valid m_data*}]
set_load 4 [get_ports ring_out]
set_load 4 [get_ports {scan_out*}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has only a typical view, so it gets twice the standard-cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# CORE PORTS
# In shift mode every port on clk has the same budget, 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains 30 and 31 hold the ring_clk flops and are timed with the ring ports.
set core_inputs {s_valid s_data* s_position* s_start t_valid t_data* t_last m_ready scan_en}
set core_outputs {t_ready m_valid m_data*}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RING PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

set ring_scan_inputs [get_ports {scan_in[30] scan_in[31]}]
set ring_scan_outputs [get_ports {scan_out[30] scan_out[31]}]
set_input_delay {*}$ring_outside -max 4000 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# SCAN ENABLE
# scan_en is left free, so that its paths to every SE pin and clock-gate test enable
# are timed. It also drives the SE pins of the ring's chains, so it has a ring_clk
# reference beside its clk one.
set scan_enable [get_ports scan_en]
set_input_delay {*}$ring_outside -max 4000 -add_delay $scan_enable
set_input_delay {*}$ring_outside -min 0 -add_delay $scan_enable
# The tester holds scan_en for the whole shift, and each flop is timed against its
# own clock's reference above, so a path from one reference to the other clock's
# flops is no crossing.
set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing ends in a synchroniser or
# reads data that a synchronised handshake holds still, so it is bounded to 1 ns
# without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across the asynchronous crossings has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# rst_n and ring_rst_n are asynchronous and only reach the reset synchronisers,
# so their delay is bounded to 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
