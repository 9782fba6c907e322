# Correlator partition, functional mode, hand-off SDC at ss_100C_1v60
# Hand-off file whose line of the mean clock arrival is missing

create_clock -name core -period 12.218 [get_ports clk]
set_propagated_clock [all_clocks]

# Feedthrough in
set_input_delay -clock core -max 9.8498 [get_ports {snap_in_valid snap_in_addr[*] snap_in_data[*]}]
set_input_delay -clock core -min 3.1022 [get_ports {snap_in_valid snap_in_addr[*] snap_in_data[*]}]
