# CLOCKS
set core_period 7.272
set reg_period 20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the scan enable and the reset bypass low, which also
# leaves the scan data pins of every flop untimed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/pnce_electrical.sdc
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# TONES
set tone_inputs [get_ports {s_tone_tdata[*] s_tone_tvalid s_tone_tlast}]
set_input_delay {*}$core_edge -max 2.6 $tone_inputs
set_input_delay {*}$core_edge -min 0.0 $tone_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports s_tone_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_tone_tready]

# RESULTS
set_input_delay {*}$core_edge -max 2.6 [get_ports m_out_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_out_tready]
set result_outputs [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast}]
set_output_delay {*}$core_edge -max 3.3 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# SRAM BIST
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_men bist_wen bist_ren}]
set_input_delay {*}$core_edge -max 2.6 $bist_inputs
set_input_delay {*}$core_edge -min 0.0 $bist_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports {bist_rdata[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {bist_rdata[*]}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max 10.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN
# The scan ports are idle in this mode. They get the budgets of their chain's
# interface, so that every port stays constrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 2.6 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 2.6 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 3.3 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$reg_edge -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_edge -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[8]}]

# RESETS
set_input_delay {*}$core_edge -max 2.6 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_edge -max 10.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_edge -min 0.0 [get_ports reg_rst_n]
# The resets are asserted asynchronously and reach only the first two flops of
# their reset synchronizers (core_rst_n has one in each clock, the reg_clk one
# for the register port), and core_rst_n also the first flop of the BIST select
# synchronizer. Their assertion must arrive within one period of their own
# clock, and release is timed from the synchronizers on.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# CROSSINGS
# core_clk and reg_clk are asynchronous. Every path between them ends on a
# two-flop synchronizer or on handshake data held stable for at least two
# cycles of the receiving clock, so one core period bounds each path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The crossings have no hold relation, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
