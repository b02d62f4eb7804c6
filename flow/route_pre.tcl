# Ahead of the detailed route: V1 keep-outs at the clock gates' own cuts
# (flow/via_keepout.tcl)
source [file dirname [info script]]/via_keepout.tcl
via_keepout::add
