# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line (mk/flow.mk). DFFHQx4 has no scan twin. SDFH is allowed, so that timing
# repair can size the scan flops. The list is an input of synthesis
# (scripts/flow_stamps.py), and has a file of its own so that the rest of
# mk/flow.mk is not.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
