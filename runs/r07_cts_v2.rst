=========================================
r07 Clock tree with muxes at their roots
=========================================

Variant ``v2`` restarts from the placement of r06 (same RTL, commit
cefbba6) with the clock tree script of commit 45e5c47: each clock
mux at the root of its tree with a buffer at its functional pin, and
scan_clk brought to the far muxes through repeaters (DR20). The own clock
tree check ran on the tree stage's database with placement parasitics
(``make own-checks CHECK_ODB=.../v2/4_cts.odb``).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk (ps)
     - mac_clk (ps)
     - ring_clk (ps)
   * - func, SS
     - 289 to 347, skew 58
     - 203 to 227, skew 24
     - 182 to 223, skew 42
   * - func, FF
     - 198 to 243, skew 45
     - 135 to 153, skew 17
     - 126 to 157, skew 31
   * - shift, SS
     - 307 to 365, skew 58 (miss)
     - 292 to 316, skew 24
     - 230 to 272, skew 42
   * - shift, FF
     - 210 to 255, skew 45
     - 200 to 218, skew 17
     - 156 to 187, skew 31

Against r06's tree the shift insertion of the mac and ring trees fell from
400 and 510 ps to 316 and 272 ps, and ring_clk skew from 96 to 42 ps. The one
miss left is the core tree in shift mode at SS, 15 ps over 350 ps, since the
scan_clk pin driver also carries the wires to the two repeater chains. The
repair after the tree inserted 4,192 hold buffers (2.17% of the standard-cell
area) and ended at +10.3 ps setup and +2.2 ps hold in the flow's own timing.
SLVT cells are 1.16% of all cells.
