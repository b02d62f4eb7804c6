=====================================
r01 First synthesis at eight windows
=====================================

Synthesis of the whole RTL at WINDOWS = 8 with our synthesis script
(flow/synth.tcl: LVT flops, clock gates inferred on enables of eight flops or
more, ABC mapping for 1111 ps, variant ``windows8``), on the RTL of commit
6b19e16 with the RX units as committed in e9a4e4b.

From ``synth_stat.txt``::

   123633 3.15E+04 cells
    11108  809.773   BUFx2_ASAP7_75t_L
    27599 8.05E+03   DFFHQNx1_ASAP7_75t_L
      302   79.257   ICGx1_ASAP7_75t_L
   Chip area for module '\bago_rte': 31511.578040

Counting buffers and ties aside, 112,523 cells remain, against the
requirements' estimate of about 50,000 and the recount of about 65,000. The
excess is mostly flops (27,608 against about 16,000 planned): each unit
boundary is registered on both sides, with a two-entry skid buffer at every
input. The window table is the only unit that scales with WINDOWS (about
1,450 cells a window, from the TX unit synthesis), so WINDOWS goes to 4
(r02).
