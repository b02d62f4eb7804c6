====================================
r02 Synthesis at four windows
====================================

Same script as r01, WINDOWS = 4, on the RTL of commit e9a4e4b (variant
``windows4``).

From ``synth_stat.txt``::

   118184 3.07E+04 cells
    10712  780.905   BUFx2_ASAP7_75t_L
    26596 7.76E+03   DFFHQNx1_ASAP7_75t_L
      282   74.008   ICGx1_ASAP7_75t_L
   Chip area for module '\bago_rte': 30733.530920

.. list-table::
   :header-rows: 1

   * - figure
     - WINDOWS = 8 (r01)
     - WINDOWS = 4
   * - cells, buffers and ties aside
     - 112,523
     - 107,470
   * - flops
     - 27,608
     - 26,605
   * - standard-cell area (um2)
     - 16,718
     - 15,940

4 is the low end of the accepted range, and the count is still about twice
the estimate, so the plan's planned size is corrected to the measured count
(Cell budget in the plan). It lies below the locked limit of 1.5 times
100,000 cells. Nothing was cut to get here.

With the 14,794 um2 of macros and a growth of 15% to route, 52% utilization
gives a core of about (14,794 + 1.15 x 15,940) / 0.52 = 63,700 um2, that is
about 505 x 126 um at 4:1, larger than the 445 x 111 um first cut.
