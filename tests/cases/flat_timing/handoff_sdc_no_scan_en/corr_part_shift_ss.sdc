# Correlator partition, scan shift mode, hand-off SDC at ss_100C_1v60
# Hand-off file from before scan_en had a budget

create_clock -name core -period 50.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]

# Mean clock arrival of core at ss_100C_1v60: 3.4140 ns (early 3.2433 ns, late 3.5847 ns, 8569 registers)

# Scan
set_input_delay -clock core -max 23.5847 [get_ports {scan_in[*]}]
set_input_delay -clock core -min 3.0433 [get_ports {scan_in[*]}]
set_output_delay -clock core -max 16.4153 [get_ports {scan_out[*]}]
set_output_delay -clock core -min -3.4433 [get_ports {scan_out[*]}]

# Functional ports
set_input_delay -clock core -max 10.5847 [get_ports rst_n]
set_input_delay -clock core -min 3.0433 [get_ports rst_n]
set_input_delay -clock core -max 9.7847 [get_ports {snap_in_valid snap_in_addr[*] snap_in_data[*]}]
set_input_delay -clock core -min 3.0433 [get_ports {snap_in_valid snap_in_addr[*] snap_in_data[*]}]
set_output_delay -clock core -max 2.6153 [get_ports {snap_out_valid snap_out_addr[*] snap_out_data[*]}]
set_output_delay -clock core -min -3.4433 [get_ports {snap_out_valid snap_out_addr[*] snap_out_data[*]}]
set_input_delay -clock core -max 10.5847 [get_ports {sample_i[*] sample_q[*] epoch_tick cfg_valid cfg_data[*] meas_credit tbl_gps_rvalid tbl_gps_rdata[*] tbl_bds_rvalid tbl_bds_rdata[*] tbl_sec_rvalid tbl_sec_rdata[*]}]
set_input_delay -clock core -min 3.0433 [get_ports {sample_i[*] sample_q[*] epoch_tick cfg_valid cfg_data[*] meas_credit tbl_gps_rvalid tbl_gps_rdata[*] tbl_bds_rvalid tbl_bds_rdata[*] tbl_sec_rvalid tbl_sec_rdata[*]}]
set_output_delay -clock core -max 3.4153 [get_ports {meas_valid meas_data[*] tbl_gps_req tbl_gps_addr[*] tbl_bds_req tbl_bds_addr[*] tbl_sec_req tbl_sec_addr[*]}]
set_output_delay -clock core -min -3.5433 [get_ports {meas_valid meas_data[*] tbl_gps_req tbl_gps_addr[*] tbl_bds_req tbl_bds_addr[*] tbl_sec_req tbl_sec_addr[*]}]
