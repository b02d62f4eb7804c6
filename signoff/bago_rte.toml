include = ["signoff/bago_rte.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/bago_rte/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bago_rte/base/6_final.odb"
gds = "build/flow/results/asap7/bago_rte/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["pcie_rx_tkeep"]
reason = "the Length field of each TLP gives its bytes, so tkeep is not needed (interface note, PCIe receive stream)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ring_acknowledge_toggle", "ring_core_reset_flag", "ring_request_toggle", "ring_request_wdata", "ring_request_write",
  "u_rx_fifo.u_handshake.core_clear", "u_rx_fifo.u_handshake.mac_ack", "u_rx_fifo.u_handshake.mac_request",
  "u_rx_fifo.u_packet_seen.g_bit[*].u_sync.d", "u_rx_fifo.u_read_seen.g_bit[*].u_sync.d",
  "u_tx_fifo.u_handshake.core_clear", "u_tx_fifo.u_handshake.mac_ack", "u_tx_fifo.u_handshake.mac_request",
  "u_tx_fifo.u_read_seen.g_bit[*].u_sync.d", "u_tx_fifo.u_write_seen.g_bit[*].u_sync.d"]
reason = "ring request and acknowledge toggles with their held write data, the FIFO clear handshakes and the Gray pointers, each bit through sync_bit"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its domain"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.crc_memory", "u_tx_fifo.side_bytes", "u_tx_fifo.side_last", "u_rx_fifo.side_bytes", "u_rx_fifo.side_last"]
reason = "FIFO sideband entries, read only between the pointers once the write pointer has been synchronized"

[[crossing]]
scheme = "qualified"
from = ["ring_result_error", "ring_result_rdata", "ring_request_addr"]
reason = "held by the sender from the toggle until the acknowledge returns, and taken after the toggle is synchronized"
