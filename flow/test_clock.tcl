# FLOW ADDITION TO THE FUNCTIONAL SDC: scan_clk beside the functional clocks
# Sign-off times shift mode on constraints/shift.sdc, where scan_clk reaches
# every tree through the clock muxes, so registers of different functional
# domains share one clock there. The paths between them, such as a
# synchronizer's first stage and the register before it, then need hold: on
# the routed block of r12 the mac and ring trees ran ahead of the core tree in
# shift, and 68 such paths into the core tree (50 from the ring tree, 18 from
# the mac tree) missed hold by up to 64 ps. The functional
# SDC leaves them untimed (the domains are asynchronous), and the flow repairs
# on one SDC, so for the flow's repair from the tree on scan_clk also passes
# the clock muxes. It is exclusive with the functional clocks, since test_mode
# selects one or the other at each mux. The period and uncertainties are
# shift.sdc's. Sourced after constraints/func.sdc by flow/cts_post.tcl; the
# SDC that the stage writes carries it on.
#
# scan_en is left free too. Under case analysis its nets carry a constant,
# so the flow's repair_design saw no slew on them: on r13's routed block the
# top of the scan enable tree (the port buffer at the west edge driving two
# buffers 210 and 410 um away, and the second level below them) reached
# 0.68 ns at SS against 0.32 ns, while sign-off measures slew on every net.
# The port has no input delay, so its paths to the scan enable pins stay
# unconstrained and no timing repair is made on them. The scan flops' data
# and scan input checks do not depend on scan_en.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk mac_clk ring_clk}]
