# Repair after global routing takes the worst tenth of the failing endpoints.
# In the first pass it spent half an hour on the rest of 186 endpoints for
# no gain in worst slack.
set ::env(TNS_END_PERCENT) 10

# Repair of slew and capacitance after global routing aims 20% under the
# limits. At 0% the routed block of r12 had data nets at up to 0.37 ns of
# slew at SS against the 0.32 ns limit, since the extracted wires load
# more than the global-route estimate.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
