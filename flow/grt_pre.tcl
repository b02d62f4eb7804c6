# Repair after global routing takes the worst tenth of the failing endpoints.
# In the first pass it spent half an hour on the rest of 186 endpoints for
# no gain in worst slack.
set ::env(TNS_END_PERCENT) 10
