# Correlator partition, scan shift mode

# Clock core
create_clock -name core -period 50.0 [get_ports clk]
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

# Scan
# The scan pins of the top are not registered, so the top's 12.5 ns at its
# pins grows by up to 3 ns of wire to the partition pins (runs/rebudget.rst).
# scan_en is left free and takes the same budget, because its change after the
# last shift edge must reach the SCE pin of every scan flop and channel clock
# gate before the capture edge.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min -0.2 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.2 [get_ports {scan_out[*]}]

# Functional ports
# They keep their functional budgets, so that the register stages at the ports
# are also held for hold while the chains shift.
set_input_delay {*}$outside -max 7.0 [get_ports rst_n]
set_input_delay {*}$outside -min -0.2 [get_ports rst_n]

set feedthrough_in [get_ports {snap_in_valid snap_in_addr[*] snap_in_data[*]}]
set_input_delay {*}$outside -max 6.2 $feedthrough_in
set_input_delay {*}$outside -min -0.2 $feedthrough_in

set feedthrough_out [get_ports {snap_out_valid snap_out_addr[*] snap_out_data[*]}]
set_output_delay {*}$outside -max 6.2 $feedthrough_out
set_output_delay {*}$outside -min -0.2 $feedthrough_out

set south_inputs [get_ports {sample_i[*] sample_q[*] epoch_tick cfg_valid cfg_data[*] meas_credit tbl_gps_rvalid tbl_gps_rdata[*] tbl_bds_rvalid tbl_bds_rdata[*] tbl_sec_rvalid tbl_sec_rdata[*]}]
set_input_delay {*}$outside -max 7.0 $south_inputs
set_input_delay {*}$outside -min -0.2 $south_inputs

set south_outputs [get_ports {meas_valid meas_data[*] tbl_gps_req tbl_gps_addr[*] tbl_bds_req tbl_bds_addr[*] tbl_sec_req tbl_sec_addr[*]}]
set_output_delay {*}$outside -max 7.0 $south_outputs
set_output_delay {*}$outside -min -0.3 $south_outputs
