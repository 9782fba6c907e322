# Correlator top level, scan shift mode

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

# Pick the corner from sign-off, else from CORR_CORNER
# The flow loads the slow and fast corners in one session and names neither,
# so it takes both corners' derates below.
if {[info exists ::SIGNOFF_CORNER]} {
    set corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORR_CORNER)]} {
    set corner $::env(CORR_CORNER)
} else {
    set corner both
}

# Derate the SRAMs, which have a typical view only
# Every corner takes at least 10% on both sides. At ss_100C_1v60 against
# tt_025C_1v80, with 0.1 ns input slew and 10 fF load, the Liberty tables give
# clock to Q of sky130_fd_sc_hd__dfxtp_1 1.95 times slower rising and 1.88
# falling, and sky130_fd_sc_hd__buf_4 1.68 and 1.64. The slow corner takes 2.0
# late from that range, widened by the 10%. Its early derate stays at 0.90,
# because a typical-only view must not be derated in the direction that helps
# hold. At ff_n40C_1v95 the same cells are 0.64 to 0.73 times as fast, so the
# fast corner takes 0.6 early. Slow-corner SRAM paths are estimates.
switch -glob -- $corner {
    ss_* - slow {
        set sram_late [expr {2.0 * 1.10}]
        set sram_early 0.90
    }
    ff_* - fast {
        set sram_late 1.10
        set sram_early [expr {0.6 * 0.90}]
    }
    both {
        set sram_late [expr {2.0 * 1.10}]
        set sram_early [expr {0.6 * 0.90}]
    }
    default {
        set sram_late 1.10
        set sram_early 0.90
    }
}
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay $sram_late $sram_cells
set_timing_derate -early -cell_delay $sram_early $sram_cells

# Drive and load every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]

# Clock and reset
# rst_n is asynchronous and reaches only the reset synchronizer. Its route to
# the synchronizer is bounded, so that both stages see the release within the
# same cycle. The hold and removal checks are removed because the synchronizer
# resolves a release that lands near the clock edge.
# Its delay counts from the clock source, not from the tree, because the bound
# below ignores clock latency and the tree is about 5 ns deep at ss.
set_input_delay -clock core -max 0.0 [get_ports rst_n]
set_input_delay -clock core -min 0.0 [get_ports rst_n]
set synchronizer [get_fanout -from [get_ports rst_n] -flat -endpoints_only]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n] -to $synchronizer
set_false_path -hold -from [get_ports rst_n] -to $synchronizer

# Scan
# scan_en is left free and takes the budget of the chains, because its change
# after the last shift edge must reach every SCE pin before the capture edge.
set_input_delay {*}$outside -max 12.5 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 12.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# They keep their functional budgets, so that the register stages at the ports
# are also held for hold while the chains shift.
set feedthrough_in [get_ports {snap_in_valid snap_in_addr[*] snap_in_data[*]}]
set_input_delay {*}$outside -max 4.9 $feedthrough_in
set_input_delay {*}$outside -min 0.0 $feedthrough_in
set feedthrough_out [get_ports {snap_out_valid snap_out_addr[*] snap_out_data[*]}]
set_output_delay {*}$outside -max 4.9 $feedthrough_out
set_output_delay {*}$outside -min 0.0 $feedthrough_out

set samples [get_ports {sample_i[*] sample_q[*]}]
set_input_delay {*}$outside -max 6.7 $samples
set_input_delay {*}$outside -min 0.0 $samples

set configuration_in [get_ports {cfg_valid cfg_first cfg_data[*]}]
set_input_delay {*}$outside -max 5.5 $configuration_in
set_input_delay {*}$outside -min 0.0 $configuration_in
set_output_delay {*}$outside -max 5.5 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_ready]

set measurements_out [get_ports {meas_valid meas_first meas_data[*]}]
set_output_delay {*}$outside -max 5.5 $measurements_out
set_output_delay {*}$outside -min 0.0 $measurements_out
set_input_delay {*}$outside -max 5.5 [get_ports meas_ready]
set_input_delay {*}$outside -min 0.0 [get_ports meas_ready]
