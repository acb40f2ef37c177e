# Times in ps, capacitance in fF (ASAP7 libraries)

source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so they get 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Functional mode: the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views for the top are written without the driver, whose delay would be counted into every arc.
if {![info exists ::ipte_views] || !$::ipte_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Each delay is the top's share of the cycle between its register and this pin, taken at the copy farthest from
# that register, with 50 ps for the clock skew between the levels.
set outside [at_mean_arrival core_clk]

# Messages, fill reads and data, writebacks, control, BIST and scan on the south edge
set south_inputs [get_ports {core_rst_n msg_valid msg_data[*] rd_ready fill_* wb_ready wb_resp_* cpu_enable[*] flush_wt[*] bist_start scan_in[*]}]
set_input_delay {*}$outside -max 250 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# The top gathers writeback data and arbitrates requests before its registers, so south outputs leave it more.
set south_outputs [get_ports {msg_credit rd_valid rd_core[*] rd_chunk[*] rd_slot[*] wb_valid wb_core[*] wb_chunk[*] wb_slot[*] wb_data[*] flush_clean[*] bist_busy bist_done bist_fail[*] scan_out[*]}]
set_output_delay {*}$outside -max 450 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Offers and accepts on the north edge
set north_inputs [get_ports {acc_valid[*] acc_id[*]}]
set_input_delay {*}$outside -max 250 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

set north_outputs [get_ports {cpu_offer[*] cpu_epoch[*]}]
set_output_delay {*}$outside -max 250 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
