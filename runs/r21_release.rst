======================================================
r21 Release run of the repaired RTL
======================================================

``make signoff FLOW_THREADS=12`` in a clean clone of main at commit 80ee96a,
with an empty build folder and the lock folder beside the checkout, so
that signoff's lock check applies. The RTL carries the five repairs of
commits 5cd19f6, 8c8dd47 and 80ee96a (send context, window table, resend
sweep, completion TC and Attr, lead above 64 DWs). The flow is r20's
(commit a2c11de) unchanged. The run started at 08:13. Beside it ran bench
and mutant checks of up to four threads and one CI run of two flow
threads.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 5 min
     - 126,711 cells (r20's synthesis 125,782), 31,875 um2 with macros
   * - floorplan
     - 2.4 min
     - 52.8% utilization (check-floorplan in CI, same synthesis)
   * - placement
     - 29 min
     -
   * - clock tree
     - about 17 min
     - 8,250 hold endpoints under 10 ps, 5,607 hold buffers (r20: 7,985
       and 8,560)
   * - global route
     - 39 min
     - no overflow; worst setup slack +5.2 ps (r20 +6.9); 950 hold
       endpoints, 946 hold buffers (r20 838 and 875); 136,259 cells
   * - detailed route
     - running at the time of this record
     -

The clock tree stage's hold buffers fell by a third against r20 on the
same flow. The cause has not been read.
