# Correlator partition, functional mode

# Clock core
create_clock -name core -period 12.218 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold scan_en low. Shift paths are timed in the shift mode.
# The flow sets CORR_SCAN_FREE and leaves the enable free, so that repair
# buffers its net and fixes hold on the shift paths as well.
if {!([info exists ::env(CORR_SCAN_FREE)] && $::env(CORR_SCAN_FREE))} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load every port
# The abstract script sets ::writing_abstract, and the clock port then gets no
# driving cell, because the timing model would add that cell's delay to every
# arc of the abstract.
if {[info exists ::writing_abstract] && $::writing_abstract} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk]]
} else {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]

# Clock and reset
set_input_delay {*}$outside -max 7.0 [get_ports rst_n]
set_input_delay {*}$outside -min -0.2 [get_ports rst_n]

# Feedthrough in
set feedthrough_in [get_ports {snap_in_valid snap_in_addr[*] snap_in_data[*]}]
set_input_delay {*}$outside -max 6.2 $feedthrough_in
set_input_delay {*}$outside -min -0.2 $feedthrough_in

# Feedthrough out
set feedthrough_out [get_ports {snap_out_valid snap_out_addr[*] snap_out_data[*]}]
set_output_delay {*}$outside -max 6.2 $feedthrough_out
set_output_delay {*}$outside -min -0.2 $feedthrough_out

# Samples
set samples [get_ports {sample_i[*] sample_q[*] epoch_tick}]
set_input_delay {*}$outside -max 7.0 $samples
set_input_delay {*}$outside -min -0.2 $samples

# Configuration
set configuration [get_ports {cfg_valid cfg_data[*]}]
set_input_delay {*}$outside -max 7.0 $configuration
set_input_delay {*}$outside -min -0.2 $configuration

# Measurements
# The south outputs hold for 0.3 ns, because the first flat timing found the
# top's capture registers up to 0.25 ns late at ff (runs/rebudget.rst).
set measurements_out [get_ports {meas_valid meas_data[*]}]
set_output_delay {*}$outside -max 7.0 $measurements_out
set_output_delay {*}$outside -min -0.3 $measurements_out
set_input_delay {*}$outside -max 7.0 [get_ports meas_credit]
set_input_delay {*}$outside -min -0.2 [get_ports meas_credit]

# Tables
set table_requests [get_ports {tbl_gps_req tbl_gps_addr[*] tbl_bds_req tbl_bds_addr[*] tbl_sec_req tbl_sec_addr[*]}]
set_output_delay {*}$outside -max 7.0 $table_requests
set_output_delay {*}$outside -min -0.3 $table_requests
set table_responses [get_ports {tbl_gps_rvalid tbl_gps_rdata[*] tbl_bds_rvalid tbl_bds_rdata[*] tbl_sec_rvalid tbl_sec_rdata[*]}]
set_input_delay {*}$outside -max 7.0 $table_responses
set_input_delay {*}$outside -min -0.2 $table_responses

# Scan
# The chains carry no data in this mode. Their ports take the south budget so
# that the first and last register of each chain are still timed.
set_input_delay {*}$outside -max 7.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.2 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 7.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.2 [get_ports {scan_out[*]}]
