# Functional mode constraints

# Set the base revision's port budgets (ns)
set error_budget 2.2
set coefficient_in_budget 2.5
set coefficient_out_budget 2.5
set axi_budget 5.0
set scan_share 0.25

# Create the core clock
set core_period 6.290
create_clock -name clk -period $core_period [get_ports clk]

# Derive the AXI clock
# Create axi_clk on the leaf output pin of its clock gate, because the layout is read flat. The gate passes
# the clk edges at which s_axi_phase was high, every second rising edge, so axi_clk takes edges 1, 2 and 5.
set axi_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Add uncertainty and derates
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Hold the test inputs
# Hold scan_en and test_mode low, which selects the functional input of every scan flop, lets the clock
# gates follow their enables and keeps both reset synchronizers in circuit.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Reference the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Constrain error ingest
set error_inputs [get_ports -filter "direction == input" err_*]
set error_outputs [get_ports -filter "direction == output" err_*]
set_input_delay {*}$core -max $error_budget $error_inputs
set_input_delay {*}$core -min 0 $error_inputs
set_output_delay {*}$core -max $error_budget $error_outputs
set_output_delay {*}$core -min 0 $error_outputs

# Constrain coefficient-in
set coefficient_in_inputs [get_ports -filter "direction == input" coef_in_*]
set coefficient_in_outputs [get_ports -filter "direction == output" coef_in_*]
set_input_delay {*}$core -max $coefficient_in_budget $coefficient_in_inputs
set_input_delay {*}$core -min 0 $coefficient_in_inputs
set_output_delay {*}$core -max $coefficient_in_budget $coefficient_in_outputs
set_output_delay {*}$core -min 0 $coefficient_in_outputs

# Constrain coefficient-out
set coefficient_out_inputs [get_ports -filter "direction == input" coef_out_*]
set coefficient_out_outputs [get_ports -filter "direction == output" coef_out_*]
set_input_delay {*}$core -max $coefficient_out_budget $coefficient_out_inputs
set_input_delay {*}$core -min 0 $coefficient_out_inputs
set_output_delay {*}$core -max $coefficient_out_budget $coefficient_out_outputs
set_output_delay {*}$core -min 0 $coefficient_out_outputs

# Constrain the AXI phase on clk
set_input_delay {*}$core -max $axi_budget [get_ports s_axi_phase]
set_input_delay {*}$core -min 0 [get_ports s_axi_phase]

# Constrain the AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Constrain the scan ports
set scan_budget [expr {$scan_share * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Bound the resets
# Bound rst_n and s_axi_aresetn to one core period and cut their hold checks. Both are asynchronous and
# go only into the first stage of their own two-stage synchronizer, so they have no clocked budget.
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
set_false_path -hold -from $reset_inputs
