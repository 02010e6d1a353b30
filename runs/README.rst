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

Each run's own page gives the tool's lines, the diagnosis and the fix that
followed.

The bench has its own record, `bench_time <bench_time.rst>`_: the run time of
the bench runs before and after the change of its waits, and the
``rst_core_ring`` run with its sweep of reset times.
