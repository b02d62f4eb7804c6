# After the detailed route: the V1 keep-outs go (flow/via_keepout.tcl)
via_keepout::remove
