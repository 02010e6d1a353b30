=========================================================
Release 1.2: ``make signoff`` from a clean checkout
=========================================================

Commit ``aef0897`` was cloned into an empty folder, with ``build/`` a link to
an empty folder and the locked limits beside the checkout, and ``make
signoff SIGNOFF_ARGS="--record -j 14"`` built every stage from the committed
files: synthesis with the half-drive cells, floorplan, power grid,
placement, clock trees with the clock root step that removes the repeater
beside a pin, shift hold repair, global and detailed route and the final
database. ``signoff/pending`` was empty. Run P17 of ``0e5f743`` went on
beside it until its ECO stage, at low priority, through this run's
placement.

The ECO stage repaired hold, and its reroute then stopped::

   [ERROR DRT-1231] Pin u_loop_unit.update_data\[13\]_reg/SE does not have access point
   make signoff exit 2 after 11305 s

The register is an unchanged cell; the ECO's repair had put a load buffer
about 3 um from it. ``ac626ce`` changes only the ECO stage: on DRT-1231 its
reroute takes the wires off the nets of the named cell, routes them
globally again and reruns the router, up to four times. ``ac626ce`` was
pulled into the same checkout and ``make signoff`` run again. Its content
stamps left every stage before the ECO as built, since none of their inputs
differ between the two commits, and it reran the ECO stage (its inputs now
hold the two new files), the ECO's final database and GDS, the sign-off and
the own checks. The ECO reroute stopped once on the same pin as before,
routed that register's five nets again, and ended with 0 violations::

   eco_droute: attempt 1 stopped on u_loop_unit.update_data\[13\]_reg/SE; its cell's nets are routed again

So the signed-off database is built by ``ac626ce``'s files throughout, but
the run is not the release run of the README's definition, which starts
``make signoff`` at one commit with an empty build folder.

The sign-off and the own checks of ``make signoff`` were still running when
this record was first committed; their results are added below when the run
ends.

Stages
======

Wall time and peak memory from ``build/ssbm/logs/runtime.txt`` (8 threads,
detailed routing 12); sign-off's extraction for the ECO is not timed there:

==============================  ==========  ===========  =====================================
Stage                           Time        Peak memory  Result
==============================  ==========  ===========  =====================================
synthesis                       6.0 min     0.7 GB       119,136 cells, 30,216 um2 with macros
floorplan                       0.3 min     0.8 GB       52.57% of the core
power grid                      2.5 min     1.9 GB
global placement                29.8 min    1.6 GB
detailed placement              1.4 min     1.4 GB       setup +6.5 ps (ideal clocks)
clock trees                     7.9 min     2.9 GB       setup +32.3 ps, hold +8.9 ps
shift hold repair               12.7 min    2.2 GB
global route                    20.3 min    4.4 GB       -17.4 / +17.5 ps, 0 overflow,
                                                         1,050,863 um
detailed route                  71.3 min    25.9 GB      0 violations
final database                  4.2 min     3.8 GB       setup +34.3 ps, hold -6.4 ps
ECO: shift delay cells          2.0 min     3.1 GB       27 delay cells
ECO: repair                     4.8 min     7.9 GB       hold -6.4 to +5.0 ps, 42 cells,
                                                         79 nets
ECO: reroute                    36.9 min    26.2 GB      one stop on DRT-1231, then 0
                                                         violations
ECO: final database, GDS        4.5 min     3.8 GB
==============================  ==========  ===========  =====================================

The first ECO attempt, at ``aef0897``, took 2.1, 5.8 and 8.5 minutes to the
router's stop.

Layout
======

.. image:: release_1.2_routed.png
   :width: 450

The ECO stage's routed block (``scripts/layout_picture.py`` on
``build/ssbm/eco/6_final.def``).

