# Repair after global routing takes the worst tenth of the failing endpoints.
# In the first pass it spent half an hour on the rest of 186 endpoints for
# no gain in worst slack.
set ::env(TNS_END_PERCENT) 10

# Repair of slew and capacitance after global routing aims under the
# limits, since the extracted wires load more than the global-route
# estimate. At 0% the routed block of r12 had data nets at up to 0.37 ns of
# slew at SS against the 0.32 ns limit; at 20% r13 still had two data nets
# at 0.322 to 0.325 ns (a BUFx10 with 119 loads among them), 26% over the
# flow's target of 0.256 ns. The slew margin is 30%.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20

# Hold repair after global routing keeps the 10 ps margin of the tree stage
# (HOLD_SLACK_MARGIN in flow/config.mk). r13 was repaired to +10.0 ps at FF
# here and signed off at -1.5 ps in functional mode and -4.3 ps in shift
# after detailed routing, since the extracted wires took 11.5 to 14.3 ps
# off the shortest paths. A 20 ps margin was tried on the release run's
# placement: 18,794 endpoints under it (r13: 905 at 10 ps), repaired at
# about 47 endpoints a minute (six hours), so it was stopped. The last
# picoseconds are left to the post-route ECO.
