=====================================
r09 Second full pass, to global route
=====================================

Variant ``v3`` rebuilt the block from synthesis with the RTL and flow of
commit 607c448: the RTL changes after freeze (DR22, DR23 and the plain-form
rewrite), the fixed outline, one functional SDC, the flow reading the
sequential libraries without the clock gate arc condition, the grid sized for
the feed points, port buffers on the scan ports and the clock tree of r08
(leaves sized to load, wide wires above them, the scan enable tree rebuilt
over the gate copies). It ran at twelve threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 7.5 min
     - 124,985 cells (113,540 without buffers and ties), 28,158 flops
   * - floorplan
     - 5.2 min
     - fixed outline 514.56 x 132.03 um
   * - placement
     - 37.5 min
     - 52% utilization
   * - clock tree
     - 7.1 min
     - 2,607 core leaves, four levels above them; 3,455 hold buffers;
       +5.1 ps setup, +3.7 ps hold in the flow (placement parasitics)
   * - global route
     - 72 min
     - no overflow; +5.0 ps setup after repair; 1,420 more hold buffers, two
       endpoints left at FF (-35.6 ps into a replay macro's wd_in, whose
       Liberty hold time is 50 ps)
   * - detailed route
     - stopped after 27 min
     - 35.6 GB at 20% of the first iteration and still growing by 1 GB in
       20 s, against 14.8 GB there in r06 at eight threads

The first tree ran with one level too many (2,607 leaves gave 64 buffers at
the second level) and was built again before global route (see r08). The
tree stage then read core_clk 263 to 314 ps, mac_clk 164 to 201 ps and
ring_clk 137 to 152 ps at SS in func with placement parasitics. With
global-route parasitics core_clk read 286 to 380 ps (p5 300, p95 344, skew
94 ps), mac_clk 169 to 211 ps and ring_clk 141 to 158 ps. 1,219 core sinks
lay over 345 ps, in regions around x = 60 to 85 um and 175 to 210 um,
behind gate copies and leaves of ordinary size and span. Their lateness came
from above the leaves: the second level took sixteen level-one buffers per
driver with no bound on their spread, so its nets ran long.

Setup is set by counters, as in r06: the worst path at global route runs
from u_window_table.g_window[2].u_entry.byte_count[0] through a ripple
carry of MAJ and OR gates to byte_count[31] (+5.0 ps after repair). Paths
into the macros have 64 ps or more, and paths out of them 299 ps or more,
so no macro path sets a zone's worst slack and the skew schedule stays
empty.

The detailed route was stopped to keep the machine from running out of
memory. It was also slower: 20% of the first iteration took 10:41 at twelve
threads against 5:44 at eight in r06. Probes on copies of r09's global-route
database, each run at eight threads to the first iteration's 20% mark with
r09's guides, separated the suspects:

.. list-table::
   :header-rows: 1

   * - probe
     - estimated drop VDD / VSS
     - at 20%
     - peak memory
   * - r06 as routed (its log)
     - 9.96 / 10.19% (signoff)
     - 5:44
     - 14.8 GB
   * - r09 as is (twelve threads, the pass's log)
     - 1.53 / 1.71%
     - 10:41
     - 35.6 GB
   * - r09 without the wide clock wires
     - 1.53 / 1.71%
     - 10:33
     - 35.0 GB
   * - r09 with the V7 and V8 arrays capped
     - not estimated
     - 13:06
     - 29.0 GB
   * - r09 with core M5 at 5.4 um and M7 at 5.0 um
     - about 1.91 / 2.28%
     - 11:18
     - 32.5 GB
   * - r09 with r06's grid
     - 9.96 / 10.19% (r06's grid)
     - 10:51
     - 27.4 GB

With r06's own grid the r09 database still took 10:51 to the 20% mark, so
the grid is not what slows the route: r09's placement and netlist route
about twice as slowly as r06's. The grid adds about 8 GB of memory, most of
it in the 1.56 million V7 and 1.25 million V8 cuts under the wide M8 and M9
(49,000 and 65,000 in r06); capping those saved memory but no time, and
raised the drop over 2.5%. Against r06, r09 has 3,175 clock nets instead of
1,393 (2,607 core leaves instead of about 660), the scan enable tree built
again over the gate copies, and 4,875 hold buffers from the flow's repair,
which now sees the registers behind the gate copies; which of these costs
the time is not yet known. The machine was shared during the probes, so
their times carry about 20%.


Not run: detailed route, finish, signoff and the own scripts on r09.
