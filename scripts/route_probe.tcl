# Detailed-route probe: the router's first iteration on a copy of a global-
# route database, to compare time and memory between databases or between
# changes to one. scripts/route_probe.sh runs it, watches the memory and
# stops it at the 20% mark of the first iteration.
#
#   PROBE_ODB       global-route database (5_1_grt.odb), read and never written
#   PROBE_CHANGE    none       as it is
#                   drop_rule  every net's non-default rule taken off (the
#                              rule stays defined in the block)
#                   add_rule   a rule defined with PROBE_RULE_ARGS, on no net
#                   clock_as_signal  every clock net typed as a signal net
#                   no_rule    written as DEF without its rules (PROBE_STEP
#                              def), then read again in a second session from
#                              PROBE_LEFS with the database's guides,
#                              PROBE_GUIDES (PROBE_STEP route)
#   PROBE_THREADS   router threads (8 for every figure of run record r10)
#   PROBE_OUT       folder for the DEF copy and the router's reports

set change $::env(PROBE_CHANGE)
set out $::env(PROBE_OUT)
if {$change eq "no_rule" && $::env(PROBE_STEP) eq "route"} {
  foreach lef $::env(PROBE_LEFS) {
    read_lef $lef
  }
  read_def $out/probe.def
  read_guides $::env(PROBE_GUIDES)
  set change none
} else {
  read_db $::env(PROBE_ODB)
}
set block [ord::get_db_block]

proc rule_nets {block} {
  lmap net [$block getNets] {
    expr {[$net getNonDefaultRule] ne "NULL" && [$net getNonDefaultRule] ne "" ? $net : [continue]}
  }
}

switch $change {
  none {}
  drop_rule {
    foreach net [rule_nets $block] {
      $net setNonDefaultRule NULL
    }
  }
  add_rule {
    create_ndr -name probe_rule {*}$::env(PROBE_RULE_ARGS)
  }
  clock_as_signal {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        $net setSigType SIGNAL
      }
    }
  }
  no_rule {
    # The DEF keeps the rules' section, which goes before it is read again
    # in the second session (PROBE_STEP route).
    foreach net [rule_nets $block] {
      $net setNonDefaultRule NULL
    }
    write_def $out/probe.def
    set in [open $out/probe.def]
    set text [read $in]
    close $in
    if {![regsub {NONDEFAULTRULES .*?END NONDEFAULTRULES\n} $text {} text]} {
      error "no_rule: the DEF has no rules' section"
    }
    set copy [open $out/probe.def w]
    puts -nonewline $copy $text
    close $copy
    exit 0
  }
  default {
    error "PROBE_CHANGE $change is not known"
  }
}

utl::report "probe: change $change, [llength [$block getNonDefaultRules]] rules in the block, [llength [rule_nets $block]] nets on a rule"
set_thread_count $::env(PROBE_THREADS)
detailed_route -output_drc $out/probe_drc.rpt -droute_end_iter 64 -verbose 1
