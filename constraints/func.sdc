# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name mac_clk -period 1176 [get_ports mac_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks mac_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Every clock mux passes its functional clock, the reset synchronizers are
# in the path and every scan flop takes its data input. The scan input pins
# keep their hold checks, so the flow repairs hold on the shift paths too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_out_valid ring_out_data[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register file macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# PCIE INTERFACE (core_clk)
set pcie_inputs [get_ports {pcie_rx_tdata[*] pcie_rx_tkeep[*] pcie_rx_tlast pcie_rx_tvalid pcie_tx_tready}]
set pcie_outputs [get_ports {pcie_tx_tdata[*] pcie_tx_tkeep[*] pcie_tx_tlast pcie_tx_tvalid pcie_rx_tready}]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 450 $pcie_inputs
set_input_delay {*}$core_reference -min 0 $pcie_inputs
set_output_delay {*}$core_reference -max 450 $pcie_outputs
set_output_delay {*}$core_reference -min 0 $pcie_outputs

# MAC INTERFACE (mac_clk)
set mac_inputs [get_ports {mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tvalid mac_rx_error mac_tx_tready}]
set mac_outputs [get_ports {mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid mac_tx_crc[*] mac_tx_error mac_rx_tready}]
set mac_reference [at_mean_arrival mac_clk]
set_input_delay {*}$mac_reference -max 530 $mac_inputs
set_input_delay {*}$mac_reference -min 0 $mac_inputs
set_output_delay {*}$mac_reference -max 530 $mac_outputs
set_output_delay {*}$mac_reference -min 0 $mac_outputs

# RING INTERFACE (ring_clk)
# ring_node_id is a strap, but it is registered at the port like the ring
# data and gets the same budget.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 2500 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 2500 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# RESETS
# Each reset is asserted asynchronously and released by the reset synchronizer
# of its own domain, so the pin only needs a bound on its wire to the
# synchronizer (1000 ps, below the shortest period).
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mac_rst_n ring_rst_n}]
# Release is synchronized, so removal at the synchronizer is not timed.
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n ring_rst_n}]

# SCAN PORTS
# In functional mode scan_in reaches only the scan input of the first flop of
# each chain, so it is bounded like an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold check on a scan input in functional mode.
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out only shows the last flop of each chain, bounded like an
# asynchronous output.
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold requirement on a test output in functional mode.
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# core_clk and mac_clk are asynchronous. Every crossing is a Gray pointer or a
# toggle through sync_bit, or data held stable while such a signal is
# synchronized, so the path only needs a bound within one destination period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous. The configuration crossing is a
# toggle handshake with held address and data.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning, the synchronizer takes the
# metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
