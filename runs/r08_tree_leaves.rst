==========================================
r08 Clock tree leaves against routing
==========================================

r06's core tree read 410 ps of insertion and 139 ps of skew after routing,
against 374 ps and about 60 ps with placement parasitics. The routed paths
to the latest and earliest registers showed the cause:

.. code-block:: text

    17   33.3   59.9   86.6  973.7 v _208820__copy_1/GCLK (ICGx5_ASAP7_75t_SL)
                164.0   52.4 1026.1 v replay_data[108]$_DFF_P_/CLK
     2    1.2   13.1   27.5  869.3 v clock_core_leaf_209/Y (BUFx12_ASAP7_75t_SL)

A gate copy drove 17 registers spread over 48 um through 52 ps of wire at
164 ps of slew, while a BUFx12 drove two registers next to it. The trunk and
zone nets above added 20 to 56 ps of wire each on default-width wires.

Each variant below ran the tree stage (``flow/cts.tcl``) on r07's placement
(RTL of cefbba6) and was then judged with global-route parasitics at SS in
func. Variant t8 went through the flow's global route stage; t9 to t11 were
routed globally by a short script without pin access
(``global_route``, ``estimate_parasitics -global_routing``), which reads the
same layer RC.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - core_clk min to max (ps)
     - p5 to p95 (ps)
     - skew (ps)
   * - r06 routed
     - 40 sinks within 48 um, one BUFx12 or ICGx5 per leaf
     - 271 to 410
     -
     - 139
   * - t8
     - at most 24 sinks within 30 um, leaf size by sink count, wide wires
       above the leaves, SLVT muxes
     - 279 to 399
     - 296 to 326
     - 120
   * - t9
     - 20 um span, leaf size by sinks plus wire, BUFx16f per macro pin
     - 280 to 359
     - 293 to 333
     - 78
   * - t10
     - upper levels of eight, at most ten per zone below the trunk (one
       level less)
     - 287 to 345
     - 299 to 324
     - 58

In t8 the late tail (318 sinks over 335 ps, up to 399 ps) sat behind gate
copies whose 22 um clusters straddled a replay macro column: the copy was
placed at the cluster's centre on the macro and legalized to one side, 22 um
from half of its sinks. The macro clock buffers, copies of a small leaf
master, drove the 25 fF macro pins 20 to 35 ps late. A span of 20 um and
sizing by load removed both, and one level less took about 15 ps off the
top of the distribution. On the second pass's own placement the tree had
2,607 leaves, and the level above the first came out with 64 buffers, one
level too many (five above the leaves instead of four, about 35 ps on every
sink). Median splits give clusters in powers of two, so a few more leaves
can double a level's count. That level now takes sixteen per buffer where
this ends the levels, and the trunk keeps its limit of ten per zone.

t10 also showed 1,157 scan enable pins over the 320 ps slew limit at global
route (up to 1.6 ns), because every gate copy had taken the scan enable net
of its original. The tree script now builds the scan_en tree again by
location after the copies are made (t11). The repair after the tree in t10
inserted 3,367 hold buffers and ended at +5.4 ps setup and +0.9 ps hold in
the flow's timing, which now reads the sequential libraries without the
clock gate arc condition, as sign-off does.

Not checked here: FF, shift mode and routed parasitics, which come with the
second full pass.

On r09's placement the same script (global route without pin access) read
core_clk 284 to 374 ps for r09's own tree. Two variants on that placement
were worse: t12, where each trunk zone takes up to sixteen second-level
buffers and no level takes sixteen, read 275 to 402 ps, and t13, with eight
zones and one trunk level more, 291 to 421 ps (five levels). The latest
sink of r09's tree shows where the time goes:

.. code-block:: text

     8   92.9   49.1   41.5  783.6 v clock_core_zone0_0/Y (BUFx24_ASAP7_75t_SL)
     9   41.7   41.7  111.3  894.8 v clock_core_level2_6/Y (BUFx24_ASAP7_75t_SL)
    11   39.9   34.5   54.3  949.1 v clock_core_level1_63/Y (BUFx16f_ASAP7_75t_SL)
    16   11.1   26.7   56.2 1005.3 v _211710__copy_14/GCLK (ICGx5_ASAP7_75t_SL)

The west zone's buffer drives 93 fF to eight second-level buffers spread
over the replay columns, and the hop to the farthest one takes 111 ps,
against 45 to 55 ps in the east zones. The next tree has to bound the
spread of each zone's loads (more zones across the strip's height, or a
second-level span limit) rather than add levels.

Variant t14 gives each zone two buffers, one for the lower and one for the
upper half of its second-level loads, joined in groups of four below the
trunk's pairs, which keeps the depth. On r09's placement it read 275 to
364 ps (p5 291, p95 342, skew 89 ps) against 284 to 374 ps for r09's tree:
10 ps off the latest sink, the skew unchanged. The tree script now builds
this trunk (r09 was built without it); the skew target needs the late tail
trimmed as well.

