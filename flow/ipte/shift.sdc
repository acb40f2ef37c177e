# Times in ps, capacitance in fF (ASAP7 libraries)

source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
# Both clocks shift at 100 MHz from their own pins, and every chain stays within one clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CROSSINGS
# The clocks stay asynchronous in shift mode, and the functional crossings through the synchronisers are bounded
# as in functional mode, without the clocks' latencies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound toward the ring side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check from the ring clock to the core clock, as the two have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check from the core clock to the ring clock, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset synchronisers are bypassed, so the reset pins drive the registers' resets directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Ring ports, the ring reset and the ring node's own chain (index 19) on the ring clock
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[19]}]
set ring_outputs [get_ports {ring_out_* scan_out[19]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Every other port on the core clock, with the chains 0 to 18
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < 19} {incr index} {
    lappend core_scan_in "scan_in\[$index\]"
    lappend core_scan_out "scan_out\[$index\]"
}
set core_inputs [concat [get_ports -filter "direction == input" {axi_* msg_* cpu_* core_rst_n}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports -filter "direction == output" {axi_* msg_* cpu_*}] [get_ports $core_scan_out]]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
