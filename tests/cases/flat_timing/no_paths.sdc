# Clock core with every path cut

create_clock -name core -period 12.218 [get_ports clk]
set_propagated_clock [all_clocks]
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]
set_false_path -from [all_registers]
set_false_path -to [all_registers]
