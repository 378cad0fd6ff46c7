# Ventnor-AGU scan shift mode, in ps and fF

# Clocks
# Both clocks shift at 100 MHz with rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The micro-tag macro has a typical (TT, 0.7 V, 25 C) timing view only, and
# both corners read it. Its derates take the place of the 5% OCV on it and come
# from the kit's own cells. Late: LVT buffers slow by at least 1.34 from TT to
# SS (LVT flops 1.40, SRAM-threshold cells 1.50 to 1.65), times 1.05 of OCV,
# is 1.41. Early: LVT buffers take as little as 0.714 of their TT delay at FF
# (LVT flops 0.711), times 0.95 of OCV, is 0.68. We derate by the same 41% on
# both sides, so the early 0.59 covers that with room.
set_timing_derate -cell_delay -early 0.59 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.41 [get_lib_cells */fakeregfile_64x64]

# Scan enable
# Held high for the whole of shift mode. Capture cycles are timed in the
# functional mode.
set_case_analysis 1 [get_ports scan_en]

# Port environment
# 2 fF is a neighbour's BUFx4 input (0.5 fF) plus about 8 um of abutting wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Scan pins
# The tester drives and strobes them 5 ns from the clock edge, half the
# shift period.
set_input_delay {*}$core_clock -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]

# Functional ports keep their functional budgets
set issue_inputs [get_ports -filter "direction == input" iss_*]
set_input_delay {*}$core_clock -max 500 $issue_inputs
set_input_delay {*}$core_clock -min 0 $issue_inputs
set_output_delay {*}$core_clock -max 500 [get_ports iss_*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports iss_*_ready]

set_input_delay {*}$core_clock -max 610 [get_ports rbus*]
set_input_delay {*}$core_clock -min 0 [get_ports rbus*]

set cache_inputs [get_ports -filter "direction == input" dc_*]
set cache_outputs [get_ports -filter "direction == output" dc_*]
set_input_delay {*}$core_clock -max 445 $cache_inputs
set_input_delay {*}$core_clock -min 0 $cache_inputs
set_output_delay {*}$core_clock -max 500 $cache_outputs
set_output_delay {*}$core_clock -min 0 $cache_outputs

set_output_delay {*}$core_clock -max 500 [get_ports sq_*]
set_output_delay {*}$core_clock -min 0 [get_ports sq_*]

set_input_delay {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

set axi_ports [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set axi_inputs [get_ports -filter "direction == input" $axi_ports]
set axi_outputs [get_ports -filter "direction == output" $axi_ports]
set_input_delay {*}$axi_clock -max 890 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 890 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
