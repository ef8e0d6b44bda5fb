# Arklow-MDET functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so their own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Mode
# Scan enable is low in function: the scan muxes pass D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 12 [get_ports m_axis_*]
set_load 8 [get_ports {ring_out_* scan_out*}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# Streams from the channel estimator, west edge
set_input_delay {*}$core_arrival -max 380 [get_ports s_axis_*]
set_input_delay {*}$core_arrival -min 0 [get_ports s_axis_*]

# Equalized output toward the demapper, east edge
set_output_delay {*}$core_arrival -max 420 [get_ports m_axis_*]
set_output_delay {*}$core_arrival -min 0 [get_ports m_axis_*]

# Register ring, north edge
set_input_delay {*}$ring_arrival -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]

# Scan ports
# In function the chain input only reaches scan-mux inputs that scan_en deselects. We
# bound the input wire to one core period without a hold check. Nothing samples the
# chain outputs in function, and they get the functional outputs' budget of 420 ps.
set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -max 420 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_output_delay {*}$ring_arrival -max 420 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[8]}]

# Resets
# Each reset is asynchronous and only feeds its two-flop synchronizer. We bound the wire
# to one period of the domain it enters and drop the hold check, which has no meaning for it.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossing
# The handshake toggles pass through two-flop synchronizers and the command and answer
# words are held while the toggle crosses. One core period bounds every crossing path,
# so the held words settle before the synchronized toggle can use them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
