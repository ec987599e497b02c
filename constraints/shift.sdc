# Scan shift mode constraints

# Set the share of the period given to every port
set port_share 0.25

# Create the shift clock
# Leave axi_clk out, because test_mode holds every clock gate open and the register file shifts on clk.
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]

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
# Hold scan_en and test_mode high, which selects the scan input of every scan flop, opens every clock
# gate and bypasses both reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Reference the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Constrain every clocked port
set port_budget [expr {$port_share * $shift_period}]
set clocked_inputs [get_ports {scan_in* err_valid err_data* err_line* err_group* err_symbol* coef_in_valid
    coef_in_data* coef_out_ready s_axi_phase s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
    s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$core -max $port_budget $clocked_inputs
set_input_delay {*}$core -min 0 $clocked_inputs
set_output_delay {*}$core -max $port_budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Bound the resets
# Bound rst_n and s_axi_aresetn to half the shift period and cut their hold checks. In test mode both
# bypass their synchronizers and reach every reset pin of their domain, and the tester must change them
# only while the clock is stopped, so they have no clocked budget.
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency -from $reset_inputs [expr {$shift_period / 2}]
set_false_path -hold -from $reset_inputs
