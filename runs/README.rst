====
Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
5% OCV and the specification's uncertainty, clk_core in ``func`` unless
noted. Placed figures use ideal clocks and estimated parasitics. The SRAMs
have typical views only, so every figure that crosses an SRAM is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `p1_trial_synthesis <p1_trial_synthesis.rst>`_
     - ``bbef3f6`` (4 lanes)
     - detailed placement
     - -355.7
     - -114.5
     - not judged
     - not run
     - not run
     - 147,056
     - 20,546
   * - `p2_two_lanes <p2_two_lanes.rst>`_
     - ``1cac1b6`` (2 lanes)
     - detailed placement
     - -99.8
     - -4.2
     - not judged
     - not run
     - not run
     - 112,975
     - 17,025
   * - `p3_placed_repair <p3_placed_repair.rst>`_
     - ``068f73b``
     - detailed placement with setup repair
     - -22.2
     - -0.12
     - not judged
     - not run
     - not run
     - 112,720
     - 17,016
   * - `p4_clock_tree <p4_clock_tree.rst>`_
     - ``068f73b``
     - first pass of detailed route, stopped
     - -52.0 (global route)
     - -0.36
     - +9.86 ps, 2.89% hold buffers after the tree
     - 0
     - 31,134 router markers after the first pass
     - 118,751
     - 17,819
   * - `p5_route <p5_route.rst>`_
     - ``f36839c``
     - detailed route, final database, GDS; sign-off run cut off
     - -30.2 (extracted)
     - -0.48
     - -5.17 ps at FF; 890 hold buffers at global route
     - 0
     - 0 router violations; sign-off drc on 140 of 696 windows
     - not read
     - 33,818 (design area, macros included)
   * - `p6_global_route <p6_global_route.rst>`_
     - ``5fe70e9``
     - global route
     - -44.66 (global route)
     - -6.11
     - +10.00 ps; 5,703 hold buffers after the tree, 572 at global route
     - 0
     - not run
     - not read
     - 33,821 (design area, macros included)
   * - `p7_route <p7_route.rst>`_
     - ``e5168e1``
     - detailed route, final database, GDS, full sign-off run
     - -24.8 (sign-off)
     - -0.36
     - func -7.9 ps at FF, shift -15.2 ps at FF; 3.68% hold buffers
     - 0
     - 0 router violations; sign-off drc 144 markers (V8) on 140 of 696 windows
     - 118,845
     - 33,846 (design area, macros included)
   * - `p8_route <p8_route.rst>`_
     - ``d0bc8a5``
     - detailed route, final database, GDS, full sign-off run
     - -14.9 (sign-off)
     - -0.04
     - func -1.3 ps at FF, shift -18.8 ps at SS; 2.91% hold buffers
     - 0
     - 0 router violations; sign-off drc 0 judged markers on 140 of 696 windows
     - 116,727
     - 33,712 (design area, macros included)
   * - `p8_eco <p8_eco.rst>`_
     - ``9b404c5`` on P8's database
     - ECO repair and reroute, final database, GDS, full sign-off run
     - -3.9 (sign-off)
     - -0.005
     - func +4.3 ps at FF, shift +4.3 ps at FF; 2.92% hold buffers
     - 0 (incremental)
     - 0 router violations; sign-off drc 0 judged markers on 140 of 696 windows
     - 116,756
     - 33,714 (design area, macros included)
   * - `p8_eco <p8_eco.rst>`_ (second run)
     - ``0e1d657`` on P8's database
     - ECO repair with setup margin and reroute, final database, GDS, full sign-off run
     - +1.5 (sign-off)
     - 0
     - func +4.3 ps at FF, shift +4.3 ps at FF; 2.92% hold buffers
     - 0 (incremental)
     - 0 router violations; sign-off drc passes
     - 116,758
     - not read
   * - `p9_route <p9_route.rst>`_
     - ``7113772`` (flow), ``41bcef9`` (detailed route)
     - detailed route, final database, GDS
     - -18.5 (sign-off parasitics, before the ECO)
     - -0.14
     - -0.1 ps before the ECO
     - 0
     - 0 router violations, 54 min, 23.4 GB peak
     - 116,734 placed
     - 33,712 (design area, macros included)
   * - `p9_route <p9_route.rst>`_ (ECO)
     - ``58fdbe4`` on P9's database
     - ECO repair and reroute, final database, GDS, full sign-off run
     - -0.4 (sign-off)
     - -0.0004
     - func +2.1 ps at FF, shift +2.1 ps at FF; 2.95% hold buffers
     - 0 (incremental)
     - 0 router violations; sign-off drc and lvs pass; drop 2.34% on both rails
     - 116,779
     - not read
   * - `release_1.0 <release_1.0.rst>`_
     - ``b9489d5``, clean checkout
     - every stage from an empty build folder, ECO with a 10 ps setup margin, full sign-off, own checks, hand-off views
     - +0.35 (sign-off)
     - 0
     - func +2.1 ps at FF, shift +2.1 ps at FF; 2.95% hold buffers
     - 0
     - 0 router violations; sign-off drc and lvs pass; drop 2.337% and 2.336%; SIGNOFF PASS
     - 116,780
     - 17,810 (standard cells)
   * - `p10_p11_global_route <p10_p11_global_route.rst>`_ (P10a)
     - ``cdedd73`` with the synthesis script of ``4a5c759``
     - global route
     - -32.6
     - -0.74
     - +9.74 ps at global route
     - 0
     - not run
     - 118,222
     - 17,929
   * - `p10_p11_global_route <p10_p11_global_route.rst>`_ (P10b)
     - ``534375d`` with the synthesis script of ``4a5c759``
     - global route; repair at global route tried on its database
     - -41.6, +20.4 after the repair
     - -0.17
     - +9.71 ps at global route
     - 0
     - not run
     - 118,521
     - 18,418
   * - `p10_p11_global_route <p10_p11_global_route.rst>`_ (P11)
     - ``98b9266``
     - global route
     - +19.2
     - 0
     - +9.87 ps at global route
     - 0
     - not run
     - 117,972
     - 18,039
   * - `p11_clock_trials <p11_clock_trials.rst>`_
     - ``98b9266`` to ``f16c2a8`` on P11's placed database
     - clock tree stage only, seven trials
     - +38.5 to +2.9 (clock tree stage)
     - not read
     - +9.80 ps at the clock tree stage
     - not run
     - not run
     - not read
     - not read
   * - `p12_route <p12_route.rst>`_
     - ``f16c2a8``
     - detailed route and final database; stopped in the ECO stage
     - +29.8 (routed, flow's extraction); +19.7 at global route
     - 0
     - -3.54 ps routed, before the ECO; +8.78 ps at global route
     - 0
     - 0 router violations; sign-off not run
     - not read
     - 33,957 (design area at global route, macros included)
   * - `p13_release_run <p13_release_run.rst>`_
     - ``032fde3``, clean checkout
     - every stage from an empty build folder, ECO, full sign-off, own checks; ``SIGNOFF FAIL`` on the record check alone
     - +29.6 (sign-off)
     - 0
     - func +4.8 ps at FF, shift +4.8 ps at FF; 3.05% hold buffers
     - 0
     - 0 router violations; sign-off drc and lvs pass; drop 2.323% and 2.338%; every check but the record passed
     - 118,324
     - 18,054 (standard cells)
   * - `release_1.1 <release_1.1.rst>`_
     - ``60effff``, clean checkout
     - every stage from an empty build folder, ECO, full sign-off, own checks; ``SIGNOFF PASS``, ``SIGNOFF CHECKS PASSED``
     - +29.6 (sign-off)
     - 0
     - func +4.8 ps at FF, shift +4.8 ps at FF; 3.05% hold buffers
     - 0
     - 0 router violations; sign-off drc and lvs pass; drop 2.323% and 2.338%; every check passed, lock and record among them
     - 118,324
     - 18,054 (standard cells)
   * - `p16_mended_layout <p16_mended_layout.rst>`_
     - ``52876f6`` to ``d472d72`` (same flow inputs), copy of the work tree
     - every stage, ECO, sign-off with ``--record`` (``SIGNOFF PASS``), own checks
     - +38.9 (sign-off)
     - 0
     - func +4.8 ps at FF, shift +4.8 ps at FF; 2.82% hold buffers
     - 0
     - 0 router violations; sign-off drc and lvs pass; drop 2.314% and 2.352%; starting utilization 55.51% open in ``signoff/pending``
     - 126,218
     - 19,118 (standard cells)
   * - `p14_p15_eco_setup_repair <p14_p15_eco_setup_repair.rst>`_ (P14)
     - ``1415e78``, release 1.1's routed database
     - ECO with the setup aim at 40 ps (pin swaps allowed), sign-off slack, lvs and routing
     - +29.8 (sign-off; the repair read +50.1)
     - 0
     - func +4.8 ps at FF
     - not read
     - 0 router violations; lvs and routing pass
     - not read
     - not read
   * - `p14_p15_eco_setup_repair <p14_p15_eco_setup_repair.rst>`_ (P15)
     - ``f2c4406``, release 1.1's routed database
     - ECO with the setup aim at 40 ps (no pin swaps), sign-off slack, lvs and routing
     - +40.8 (sign-off; the repair read +40.7)
     - 0
     - func +4.8 ps at FF
     - not read
     - 0 router violations; lvs and routing pass
     - not read
     - not read
   * - `p17_half_drive_cells <p17_half_drive_cells.rst>`_
     - ``0e5f743``, clean checkout
     - every stage to the final database; stopped at the ECO stage
     - +17.5 (global route); +20.0 (final database, flow's report)
     - 0
     - -9.4 ps on the final database before the ECO (flow's report)
     - 0
     - 0 router violations; starting utilization 52.57%; clk_core insertion estimated at 368.8 ps after the tree stage
     - 119,136 (synthesis)
     - 16,482 (scan netlist at the floorplan)
   * - `release_1.2 <release_1.2.rst>`_
     - ``aef0897`` to the ECO, then ``ac626ce``, clean checkout
     - every stage from an empty build folder; the ECO reroute stopped on DRT-1231 and the ECO and everything after it reran at ``ac626ce``; full sign-off with ``--record``, own checks; ``SIGNOFF PASS``, ``SIGNOFF CHECKS PASSED``
     - +34.2 (sign-off)
     - 0
     - func +5.0 ps at FF, shift +4.6 ps at FF; 3.62% hold buffers
     - 0
     - 0 router violations; sign-off drc and lvs pass; drop 2.313% and 2.341%; starting utilization 52.57%; clk_core 336.0 ps at SS
     - 126,729
     - 17,562 (standard cells)

Stage time and memory
=====================

The release run's page, `release_1.0 <release_1.0.rst>`_, gives the wall time
and peak memory of every stage of ``make signoff`` from an empty build folder
(4.2 hours in all: the two detailed routes 70 and 31 minutes at under 24 GB,
the sign-off run 55 minutes), and `release_1.1 <release_1.1.rst>`_ gives
the same for release 1.1 (4.4 hours), as `p13_release_run
<p13_release_run.rst>`_ does for the first release try of its design. The table below is run
P9's, kept for comparison.

Wall time and peak memory of each stage of run P9, on this machine's 15
cores, which other jobs shared. The flow stages run on 4 threads and detailed
routing on 8. Peak memory is the maximum resident size that ``runtime.txt``
records for stages started after ``41bcef9``. For the earlier stages it is
the largest resident size seen by a 10 s sample of the process list, which
began during global placement, so that figure is a lower bound.

==========================================  =========  ===========
Stage                                       Wall time  Peak memory
==========================================  =========  ===========
synthesis                                   3.0 min    0.6 GB
floorplan and power grid                    1.6 min    1.8 GB
global placement                            16.5 min   1.4 GB (lower bound)
detailed placement                          1.1 min    1.2 GB
clock trees                                 4.5 min    2.6 GB
shift hold repair                           8.4 min    1.9 GB
global route with repair                    19.2 min   3.9 GB
detailed route (8 threads)                  59.5 min   24.0 GB
final database and GDS                      3.1 min    3.6 GB
ECO: sign-off parasitics (3 cores)          11.1 min   not measured
ECO: shift session                          1.5 min    3.0 GB
ECO: repair                                 4.3 min    5.5 GB
ECO: detailed route (8 threads)             27.7 min   23.7 GB
ECO: final database and GDS                 2.8 min    3.6 GB
sign-off run (``-j 12``)                    39 min       not measured
==========================================  =========  ===========

From these figures, ``make signoff`` from an empty build folder was
estimated at about 3.4 hours plus about 15 minutes of own checks; the release
run took 4.2 hours, with the first detailed route 11 minutes and the sign-off
run 16 minutes longer than in P9.

Each run's own page gives the tool's lines, the diagnosis and the fix that
followed.

The bench has its own record, `bench_time <bench_time.rst>`_: the run time of
the bench runs before and after the change of its waits, and the
``rst_core_ring`` run with its sweep of reset times.

Pictures
========

``ssbm_units.png`` is generated by ``make unit-picture`` (``scripts/unit_map.tcl``
and ``scripts/unit_picture.py``) from the final database that ``make
signoff`` judged. It is drawn from release 1.1's release run's final
database (the ECO stage's result of ``60effff``: 118,043 cells on 30,329
squares, 14 macros, 3,106 bus nets), where the two antenna bus rank bands
show along the north and south edges; it came out byte for byte as the
picture of run P13's database. Release 1.0's picture, from the P9 ECO database, is in the
history at ``b9489d5``. It shows no routing. Each 1 um square takes the colour of the unit with
most cell area in it, and a cell whose name carries no unit takes the unit of
the nearest named cell through signal nets of up to 24 pins. The frame marks
the span of the antenna bus nets from pin to pin.

``signoff.csv`` is written by sign-off itself (``signoff run
signoff/ssbm.toml -D stage_dir=build/ssbm/eco --record``), and sign-off's
record check compares every later run's main figures with it, within 2%
(a slack within 2% of the period). It holds run P16's figures, recorded
from the ECO database of the mended design. Before that it held run P13's,
against which release 1.1's release run passed the record check (16 of 16
items), and before those run P9's, which P13's release run failed against
(``p13_release_run.rst``).
