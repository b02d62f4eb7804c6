==========================
Own physical checks
==========================

Four targets of the specification are not measured by signoff: clock
insertion and skew, the SLVT share, the hold-buffer area and the
utilization of the outline. Two OpenROAD scripts measure them on a database
of the flow, and ``make own-checks`` runs both on the final database. Each
prints a table and one PASS or FAIL line per item, and exits non-zero on any
FAIL. A check that cannot read one of its inputs (database, library, SDC,
SPEF, limits or offsets file) fails as well.

Limits
======

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - limit
     - measured by
   * - insertion delay
     - 350 ps
     - ``scripts/clock_tree.tcl``, every domain, both modes, both corners
   * - skew within a domain
     - 80 ps
     - ``scripts/clock_tree.tcl``, scheduled offsets excepted
   * - SLVT share
     - at most 32% of cells
     - ``scripts/cell_checks.tcl``
   * - hold buffers
     - under 10% of standard-cell area
     - ``scripts/cell_checks.tcl``
   * - utilization at floorplan
     - 52% within 2 points
     - ``scripts/cell_checks.tcl``, final figure reported

A limits file (``CHECK_LIMITS``, lines of name and value with the names
``insertion_ps``, ``skew_ps``, ``slvt_pct`` and ``hold_buffer_pct``) can
tighten a limit. A file that would loosen one is refused and the check
fails.

Clock tree
==========

We run one OpenROAD session for each mode (``func``, ``shift``) and corner
(slow, fast), because with two corners loaded the latencies mix. Each
session reads the LVT and SLVT NLDM libraries of its corner (SS or FF) as
the platform lists them, with the typical view of the three macros, then
the database and the mode's SDC with the tree
marked as built. Parasitics come from ``CHECK_SPEF_SLOW`` or
``CHECK_SPEF_FAST`` where set, and are otherwise estimated from placement
with the flow's wire settings. The report says which.

The sinks are every register clock pin and every clock pin of a macro. The
write clock of a register file launches nothing, so the timer does not list
it as a register clock, and its edge is taken from its setup and hold arcs.
A clock gate drives a clock and is a node of the tree, not a sink. The
latency of a sink is the mean of the early and late arrival of its active
edge, less the time of the source edge, as signoff takes it. The SDC's
derates are symmetric, so this is the delay of the tree itself.

- Every sink must get a clock. A sink without one is a pin that the tree
  does not reach, such as a macro clock pin that was taken off its net
  before the tree and not hung back.
- Insertion is the largest latency in a domain.
- Skew is the largest minus the smallest latency in a domain.
- A domain is one clock below one clock mux. In ``shift``, scan_clk passes
  all three muxes, and each of its trees is judged as a domain, because
  every scan chain lies inside one tree and no shift path crosses between
  trees. The spread over all of scan_clk is printed on its own line.

Note that the sequential libraries are read from a run-time copy in
``build/checks/liberty``. OpenSTA passes no rising edge through a clock gate
that is held open (ENA or SE at 1, as in ``shift``), so the registers behind
it would get no clock. The copy drops the condition on the gate's
falling-only arc that causes this, as signoff does.

Scheduled offsets are read from ``CHECK_OFFSETS``, one line per clock pin
with its offset in ps and a reason. A scheduled pin enters the skew at its
latency less its offset, and the insertion at its full latency. An offset
on a pin that is not a sink fails the check. No offsets are scheduled yet.

Cells
=====

The standard cells are every instance except the macros and the
physical-only cells (fill, decap, taps and end caps). The flavour of a cell
is the suffix of its master, so SLVT cells are those ending in ``_SL``.
Hold buffers are inserted in two places, and the check counts both.
``repair_timing -hold``, in the flow and in the post-route ECO, names every
buffer it inserts ``holdN``, and the ECO names the buffer that it puts in
front of each endpoint left by repair ``eco_hold_ROUND_INDEX``. The
hold-buffer area is the area of the instances named so over the total
standard-cell area, and the report gives the count of each kind. The match
is on the whole name, since RTL registers such as ``hold_ack_psn`` exist.

Utilization is the area of the standard cells and macros over the core, as
the floorplan check takes it. It is held to 52% within 2 points on
``2_1_floorplan.odb`` (``CHECK_FLOORPLAN_ODB``), the core of the checked
database must equal the floorplan's, and the figure of the checked database
is reported beside it.

The floorplan check that CI runs (``make check-floorplan``) prints a miss
whose item is the key of a row in ``signoff/pending`` as OPEN, and only an
unlisted miss fails it. ``CHECK_PENDING`` names another list, and the
selftest gives it an empty one.

Skew schedule
=============

Offsets in the clock tree are scheduled in ``flow/skew_schedule.offsets``,
one line per clock pin with its offset in ps from the mean arrival of its
domain (negative is early) and the reason. The file has the format of
``CHECK_OFFSETS``, so the clock tree check can read it too. No offset is
scheduled yet.

``make skew-schedule`` measures the routed tree and judges the schedule
against it. ``scripts/skew_schedule.tcl`` runs one session for each mode
and corner (SS and FF), with the libraries, SPEF and sinks of the clock tree
check, and writes the arrival and domain of every register and macro clock
pin, and the worst setup and hold slack of the paths at each macro.
``scripts/skew_schedule.py`` then takes the nominal arrival of a domain as
the mean of its unscheduled sinks and fails on any of these:

- an offset more than 120 ps from nominal,
- a scheduled pin whose routed arrival lies more than 15 ps from its target
  (nominal plus offset) in either mode at either corner, or that gets no
  clock,
- a domain whose unscheduled sinks spread over more than 80 ps.

It also writes the schedule table of the integration notes. With offsets
the table gives each scheduled pin with its target, routed arrival and
reason, and with none it gives each macro clock pin with its arrival, its
distance from the mean of its domain and the worst slack at the macro.
``make skew-table`` writes it to ``scripts/skew_schedule.rst``, which is
committed with its generator. The arrivals are kept in
``build/checks/skew``, so that another schedule is judged without new
sessions. ``make own-scripts`` runs the check. On run r06 it fails on the
skew of core_clk (139 ps at SS) and ring_clk (82 ps at SS), as the clock
tree check does.

Running
=======

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - runs
   * - ``make own-checks``
     - ``clock-tree`` and ``cell-checks``
   * - ``make clock-tree``
     - the four sessions, or one as ``make clock-tree-shift-fast``
   * - ``make cell-checks``
     - SLVT share, hold-buffer area, utilization
   * - ``make skew-schedule``
     - the skew schedule against the routed tree
   * - ``make checks-selftest``
     - each check on its bad input

``CHECK_ODB`` defaults to ``6_final.odb`` of the base variant, with
``6_final.spef`` beside it read at both corners. For any other database the
SPEF is left empty and parasitics are estimated. Reports and logs go to
``build/checks``. Each session uses two threads (``CHECK_THREADS``) and takes
two or three minutes on the placed design.

The selftest runs each check on a bad input from ``tests/cases/checks`` and
passes only where the check fails with the expected FAIL line.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - case
     - bad input
     - expected line
   * - insertion
     - limits of 10 ps
     - ``FAIL insertion`` on core_clk
   * - offsets
     - an early offset of 1 ns on a replay bank that the tree does not
       have
     - ``FAIL skew`` on core_clk, ending at that bank
   * - unclocked
     - scratch copy with the write clock of one context macro off its net
     - ``FAIL clocked`` naming that pin
   * - slvt
     - scratch copy with every other LVT cell swapped to SLVT
     - ``FAIL slvt_share``
   * - hold
     - scratch copy with unconnected ``holdN`` buffers up to 8% of the
       area and ``eco_hold_9_N`` buffers up to 12%, so that only a count
       of both kinds fails
     - ``FAIL hold_buffer_area`` with a non-zero ECO count
   * - utilization
     - scratch floorplan without the eight replay macros
     - ``FAIL utilization_floorplan``
   * - floorplan
     - the floorplan check with an empty pending list, on the same scratch
       floorplan
     - ``FAIL utilization``
   * - skew
     - ``tests/cases/skew``, a late offset of 300 ps on a replay bank
     - ``FAIL offset`` on that bank's clock pin
