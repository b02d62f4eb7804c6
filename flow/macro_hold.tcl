# MACRO HOLD MARGIN
# The SRAM and register file inputs lose more hold slack between placement
# and the routed block than any other endpoint: in r15 the replay macro
# input wd_in[83] read +18.1 ps at FF on the tree stage's placement
# estimate and -0.04 ps in sign-off, and addr_in[1] +15.1 ps and +1.0 ps,
# while repair had aimed at 10 ps. For the flow's repair the macros' hold
# time (50 ps at every pin) counts 30% more, which is 15 ps of margin at
# those pins only. Setup checks are not derated. Sourced after the SDC by
# the tree stage and the ECO.
set_timing_derate -cell_check -early 1.3 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
