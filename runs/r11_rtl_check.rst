================================================
r11 The rtl check on the synthesized netlist
================================================

signoff's rtl check had never proved the netlist against the RTL (r06,
r09). We ran it (``signoff run ... --only rtl -j 2``, a copy of the
configuration whose files name the synthesized netlist and database) on the
synthesized netlist of r09 and read points.txt, then on a new synthesis.

Cause
=====

The netlist was right, but Yosys had merged, dropped or renamed flops, so
the check found no partner for them and could prove nothing that they feed.

- Flops with the same input were merged, because ``opt`` takes a flop's
  power-up value as don't-care, which the check does not assume. The four
  zone reset pipes (core_rst_replay, core_rst_tx, core_rst_shared,
  core_rst_rx) became one flop, against the plan's one stage per zone, and
  everything reset by core_rst_tx went unproved with it. Others were
  shadow_write_qp and resend_qp in the ack context, message_psn in the
  response parser, and pkt_translation_high, tlp_req_id, tlp_tag, pkt_qp
  and read_done_qp.
- Flops holding a constant (fixed header bits of the completion builder,
  constant bits of the configuration read data) were tied off for the same
  reason.
- ``memory`` widened the beat store's twelve constant-address writes into
  wide ports, so the netlist held data[0..2][0..1023] where the RTL has
  data[0..11][0..255] (2,304 flops without a partner).

The 175 registers that the check had found different (the read tracker
queue's length, pass and cut and the verdicts fed from them) were pairing
errors of the same kind: they pass after the fix without a change to the
RTL. They were not traced one by one.

Fix
===

``flow/synth.tcl`` now writes out the steps of ``synth -flatten -nofsm
-noabc`` with ``-keepdc`` on every ``opt``, ``opt_expr`` and ``wreduce``,
and ``memory -nomap -nowiden -nordff``. SYNTH_ARGS is no longer read and
left the flow settings.

.. list-table::
   :header-rows: 1

   * - rtl check, synthesized netlist
     - r09's synthesis
     - new synthesis
   * - registers not proved
     - 11,563 of 28,150
     - 0 of 28,583 (87 rest on the random runs)
   * - found different
     - 175
     - 0
   * - RTL registers without a partner
     - 2,794
     - 0
   * - macro inputs not matched
     - 108 of 3,140
     - 0 of 3,140
   * - random runs (64 of 20,000 cycles)
     - not reached
     - 0 differences
   * - time
     - 1,837 s
     - 1,597 s

The netlist grows by 416 flops (28,574) and 797 cells (125,782), about
0.5% of area; the clock gates stay at 326.

Not checked: the three parts of the fix one at a time (-nordff may not be
needed), and anything after synthesis. The check reads the final layout, so
it has to pass again on a routed database of this synthesis.
