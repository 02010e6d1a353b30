=====================================================
P14 and P15: the ECO's setup repair on a routed block
=====================================================

The ECO stage repairs setup whenever routed setup is under its 10 ps aim
(``flow/eco_decision.tcl``). Release 1.1's routed database came to the ECO
with +29.8 ps, so the release run repaired hold only and the setup branch
never ran on a routed block. Runs P14 and P15 run that branch on release
1.1's routed database, with the aim set to 40 ps by ``ECO_SETUP_AIM=40``,
so that the routed +29.8 ps is under the aim and setup is repaired to 50 ps
(the aim plus the 10 ps allowance for the reroute). Neither run changes the
release: each works on a copy of the release run's build folder of
``60effff`` and is judged by sign-off's ``slack`` check alone, with sign-off's
extraction.

Each run is ``ECO_SETUP_AIM=40 make eco`` in a checkout of its commit with
that copy as its build folder, then ``signoff run signoff/ssbm.toml -D
stage_dir=build/ssbm/eco --only slack -j 8`` into a folder of its own. Flow
stages ran on 4 threads, detailed routing on 8; a CI dry run and the other
run's checks shared the machine.

P14: the stage as released, with the aim raised
===============================================

Commit ``1415e78``: the ECO stage of release 1.1 with only the setting of
the aim added. The sign-off configuration had changed since the release run
(``final`` became a variable), so the stage's sign-off extraction ran again;
its SPEF files came out as the release run's but for their date line.

The ECO's log::

   before the ECO: setup 29.8 ps, hold -3.5 ps
   setup aim 40.0 ps
   shift hold delay cells: 17
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 16 instances: 4 up, 0 up match, 0 down, 12 VT
   [INFO RSZ-0043] Swapped pins on 16 instances.
   [INFO RSZ-0049] Cloned 1 instances.
   [INFO RSZ-0032] Inserted 32 hold buffers.
   after the repair: setup 50.1 ps, hold 5.1 ps
   ECO: 66 new or resized cells, 147 nets rerouted

The reroute ended with 0 violations (28.0 minutes, 23.6 GB peak; ``make
eco`` 46.8 minutes in all). Sign-off's slack check then read::

   setup/func/SS  0.029845 ns, u_correlator.g_lane[0].u_lane.s6_z_power4[4]_reg/QN
                               to u_correlator.g_lane[0].u_lane.s7_power_sum[34]_reg/D
   hold/func/FF   0.004751 ns

So the repair's +50.1 ps came to +29.8 ps at sign-off: 20.3 ps lost, twice
the 10 ps allowance, and no better than before the ECO. A sign-off run with
``--only lvs,routing`` on the same database passed both checks.

Why
---

The worst path at sign-off is the correlator lane's stage 7 power sum, a
chain of 24 SLVT gates with no faster variant left. The same path, timed
with sign-off's extraction in three databases, and as the ECO's session saw
it after its repair:

==============================================  ==============
Database                                        Slack, func SS
==============================================  ==============
routed, before the ECO (release run)            +40.7 ps
release 1.1 as signed off                       +40.8 ps
P14's ECO session after the repair              +52.4 ps
P14's result, after the reroute                 +29.8 ps
==============================================  ==============

The repair had swapped the inputs of eight gates on this path (``_110168_``,
``_110188_``, ``_110195_``, ``_110196_``, ``_110210_``, ``_110216_``,
``_110217_`` and ``_110218_``, eight of its 16 swaps). Its session reads
sign-off's extraction for nets that it leaves alone, but times every net
whose pins it changes with an estimated wire, and these estimates were
lower than the extraction that followed: 2.22 fF against 3.52 fF on the
output of ``_110215_``, 1.65 against 2.64 on ``_110209_``, 1.18 against
1.72 on ``_110188_``. So the session read the path 11.7 ps better than
before the ECO, while by sign-off's extraction after the reroute it was
10.9 ps worse, with ``_110196_``, ``_110210_`` and ``_110216_`` each 2.4 to
3.3 ps slower than before. The 20.3 ps are the 11.7 ps that the estimated
wires added to the path's slack before the ECO, and the 10.9 ps that the
path lost against that slack through the swaps and the reroute of their
nets (the output of ``_110215_``, for one, carried 3.21 fF before the ECO
and 3.52 fF after). The repair chose the swaps on figures that the
extraction did not bear out.

The reroute list of the stage held the nets of new, resized and moved cells
only, so the nets of a cell whose pins were swapped in place were not on it;
the router connected them anyway, and lvs passed.

Fix (``67c27c0``, ``f2c4406``)
------------------------------

- The setup repair swaps no pins (``repair_timing -skip_pin_swap``).
- The reroute list also takes every net that was connected to or taken
  from a pin of a cell that stayed in place, after the others, so that a
  repair with no such change destroys the same wires in the same order as
  before. Run on the release run's routed database with the aim unset, the
  stage wrote a database before detailed routing with the same SHA-256 as
  the release run's (49 new or resized cells, 96 nets rerouted), so ``make
  signoff`` on this commit gives release 1.1's ECO result.

P15: without pin swaps
======================

Commit ``f2c4406``, on a copy of P14's build folder (the routed database
and the sign-off extraction of the release run, the ECO redone). The ECO's
log::

   before the ECO: setup 29.8 ps, hold -3.5 ps
   setup aim 40.0 ps
   shift hold delay cells: 17
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 18 instances: 5 up, 0 up match, 0 down, 13 VT
   [INFO RSZ-0049] Cloned 1 instances.
   [INFO RSZ-0032] Inserted 32 hold buffers.
   after the repair: setup 40.7 ps, hold 5.1 ps
   ECO: 67 new or resized cells, 151 nets rerouted

Without swaps the repair stopped at +40.7 ps, short of its 50 ps margin:
from its fifth pass on, the worst endpoint was the stage 7 power sum above,
at +40.706 ps, its slack from before the ECO. The reroute ended with 0
violations (28.5 minutes, 23.7 GB peak; ``make eco`` 37.7 minutes without the
extraction, which P14's had left in place; the
repair session peaked at 7.6 GB against 5.5 GB, for the table of every
cell's pins). Sign-off's slack check read::

   setup/func/SS   0.040791 ns, u_correlator.g_lane[0].u_lane.s6_z_power4[4]_reg/QN
                                to u_correlator.g_lane[0].u_lane.s7_power_sum[34]_reg/D
   setup/func/TT   0.25908 ns
   setup/func/FF   0.31577 ns
   hold/func/FF    0.004751 ns
   setup/shift/SS  4.5322 ns
   hold/shift/FF   0.004751 ns

Setup at func SS went from +29.8 ps routed to +40.8 ps at sign-off, above
the 40 ps aim, and sign-off read 0.1 ps more than the repair's own +40.7 ps:
the reroute of 151 nets cost nothing measurable. The release run's worst
path, the decimator's at +29.6 ps, is now above +40.8 ps. Sign-off's
lvs and routing checks passed on this database too.

=====================================  ===========  ===========  ===========
Figure                                 release 1.1  P14          P15
=====================================  ===========  ===========  ===========
aim / repair margin                    10 / 20 ps   40 / 50 ps   40 / 50 ps
routed setup, func SS                  +29.8 ps     +29.8 ps     +29.8 ps
after the repair (the ECO's timer)     +29.8 ps     +50.1 ps     +40.7 ps
sign-off setup, func SS                +29.6 ps     +29.8 ps     +40.8 ps
lost in the reroute                    0.2 ps       20.3 ps      none
sign-off hold, FF                      +4.8 ps      +4.8 ps      +4.8 ps
cells new or resized / nets rerouted   49 / 96      66 / 147     67 / 151
=====================================  ===========  ===========  ===========

What stays open
===============

Both runs raised the aim, so neither is the case that the stage exists for,
a routed block under 10 ps; that case needs a design that routes so, and
none has. The allowance for the reroute stays 10 ps. The repair still times
the nets of resized and new cells with estimated wires; P15 lost nothing to
that, with 18 cells resized and one buffer and one clone added, but a repair
that resizes many cells on one path could.
