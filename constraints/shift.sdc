# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Every clock mux passes scan_clk, the reset synchronizers are bypassed and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# DATA PORTS (scan_clk)
set data_inputs [get_ports {scan_in[*] pcie_rx_tdata[*] pcie_rx_tkeep[*] pcie_rx_tlast pcie_rx_tvalid pcie_tx_tready
  mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tvalid mac_rx_error mac_tx_tready
  ring_in_valid ring_in_data[*] ring_node_id[*]}]
set data_outputs [get_ports {scan_out[*] pcie_tx_tdata[*] pcie_tx_tkeep[*] pcie_tx_tlast pcie_tx_tvalid pcie_rx_tready
  mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid mac_tx_crc[*] mac_tx_error mac_rx_tready
  ring_out_valid ring_out_data[*]}]
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 4000 $data_inputs
set_input_delay {*}$scan_reference -min 0 $data_inputs
set_output_delay {*}$scan_reference -max 4000 $data_outputs
set_output_delay {*}$scan_reference -min 0 $data_outputs

# RESETS
# The synchronizers are bypassed in test mode, so each reset pin reaches the
# first reset register of its domain directly. The tester holds it steady
# during shift, and the wire gets a bound (1000 ps) instead of a budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mac_rst_n ring_rst_n}]
# No hold check on a pin that is held through the shift.
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n ring_rst_n}]
