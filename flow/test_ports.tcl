# SHIFT-MODE PORT BUDGETS
# constraints/shift.sdc times the data ports against scan_clk's mean arrival,
# which the core tree sets, while the functional budgets count from each
# port's own clock. In r15 the flow repaired only the functional budgets, and
# sign-off found mac_rx_tready 4.1 ps short of output hold in shift at FF:
# in shift the mac tree delivers scan_clk about 60 ps ahead of that mean.
# The shift budgets are added beside the functional ones (same lists and
# values as shift.sdc). The scan ports stay out, since the functional SDC
# bounds their paths by set_max_delay, which an input delay would add to.
# Sourced after flow/test_clock.tcl by the tree stage and the ECO.
set shift_inputs [get_ports {pcie_rx_tdata[*] pcie_rx_tkeep[*] pcie_rx_tlast pcie_rx_tvalid pcie_tx_tready
  mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tvalid mac_rx_error mac_tx_tready
  ring_in_valid ring_in_data[*] ring_node_id[*]}]
set shift_outputs [get_ports {pcie_tx_tdata[*] pcie_tx_tkeep[*] pcie_tx_tlast pcie_tx_tvalid pcie_rx_tready
  mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid mac_tx_crc[*] mac_tx_error mac_rx_tready
  ring_out_valid ring_out_data[*]}]
set shift_reference [at_mean_arrival scan_clk]
set_input_delay {*}$shift_reference -add_delay -max 4000 $shift_inputs
set_input_delay {*}$shift_reference -add_delay -min 0 $shift_inputs
set_output_delay {*}$shift_reference -add_delay -max 4000 $shift_outputs
set_output_delay {*}$shift_reference -add_delay -min 0 $shift_outputs
