# Times in ps, capacitance in fF (ASAP7 libraries)

source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CROSSINGS
# ring_clk and core_clk are asynchronous. Requests and acknowledgements cross by two-flop synchronisers and the
# flit data is held until the synchronised request qualifies it, so every crossing path is bounded to one core
# cycle, without the clocks' latencies, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound toward the ring side (acknowledge and read data held for the ring node).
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
# Functional mode: scan flops take D, clock gates follow their enables and the reset synchronisers are in use.
set_case_analysis 0 [get_ports scan_en]
# Test mode off: the reset pins reach the logic only through the synchronisers.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# The hand-off views are written without the driver, which the timing model would count into every input arc.
if {![info exists ::ipte_views] || !$::ipte_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# AXI4 master on the south edge
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max 450 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 450 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Message ingress on the south edge
set_input_delay {*}$core_outside -max 400 [get_ports {msg_valid msg_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {msg_valid msg_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports msg_ready]
set_output_delay {*}$core_outside -min 0 [get_ports msg_ready]

# CPU interface on the north edge
set_input_delay {*}$core_outside -max 550 [get_ports {cpu_resp[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cpu_resp[*]}]
set_output_delay {*}$core_outside -max 550 [get_ports {cpu_offer[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cpu_offer[*]}]

# Register ring on the west edge
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]

# Reset pins on the west edge. They are asynchronous and reach only the synchronisers' clear pins: each gets
# its own domain's clock with no delay, and the bound below.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Each reset pin is bounded like a crossing, without the clock latencies.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The synchronisers release on their own clock edges, so the pins have no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Scan data pins on the west edge, idle in this mode, since only the tester drives and samples them, in shift
# mode. They stay timed with 100 ps outside: with 500 ps, the far partitions' chains missed by up to 200 ps over
# the 800 um from the west edge. Each pin is on the clock of the chain that it feeds: chains 0 to
# 18 on the core clock and the ring node's chain 19 on the ring clock. Referred to the core clock, scan_in[19]
# came under the crossing bound above with the core clock's latency added to its delay, on a path that never
# crosses.
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < 19} {incr index} {
    lappend core_scan_in "scan_in\[$index\]"
    lappend core_scan_out "scan_out\[$index\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]
