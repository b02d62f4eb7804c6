# SHIFT-MODE HOLD ON THE SCAN PORTS
# constraints/shift.sdc gives scan_in and scan_out the budgets of the other
# data ports, against scan_clk's mean arrival. The functional SDC bounds the
# scan ports by set_max_delay and takes them out of hold, and
# flow/test_ports.tcl leaves them out, since a max input delay would add to
# that bound. So no flow step repaired hold from scan_in or to scan_out in
# shift: on the routed block of r21 sign-off found scan_in[15] to
# u_ring_node.node_id[5]/SI 0.4 ps short at SS and 9.3 ps short at FF, where
# the ring tree delivers scan_clk to that flop 21 ps after the mean arrival.
# Here the functional hold exceptions on the scan ports are lifted and each
# port gets shift.sdc's min budget (0 against the mean arrival). A port with a
# min delay only drops out of max analysis, and with it the max_delay bound
# (tried on r21's routed block), so the max side gets 0 too: the bound then
# counts from the reference pin's clock arrival, 342 ps at SS, and
# scan_in[15] keeps 583 ps of its 925. Sourced after flow/test_ports.tcl by
# the ECO; the tree stage does not source it.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
set_input_delay {*}$shift_reference -add_delay -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_reference -add_delay -max 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_reference -add_delay -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_reference -add_delay -max 0 [get_ports {scan_out[*]}]
