========================================
Bench run time and the rst_core_ring run
========================================

The eleven bench runs of commit ``7113772`` took 44 s together in one
sign-off run beside other jobs, over the 40 s that sign-off allows them. The
gate-level runs of sign-off repeat the same runs on two netlists from four
starts each, so the bench time counts many times over.

Where the time went
===================

On this machine, with a placement and route job of another worktree running
beside it, ``signoff run signoff/ssbm.toml --only lock,design,bench`` on
``7113772`` gave::

   PASS  bench        18 of 18 items passed, 27 s
   figures: bench_post_cycles=5046 bench_min_post_cycles=5029 bench_max_post_cycles=5046 rtl_simulation_s=25.616

The load average was 1 to 3. Simulated time is not the cause: the windows,
17,536 clk_fb cycles each, make up 85% of the simulated time of the runs,
and no run prints or writes a file per cycle. We profiled the ``single`` run with callgrind on the same Verilator
build (``-O1``), since instruction counts do not move with the load:

=========================================  ==============  =============
Part of the run                            Instructions    Share
=========================================  ==============  =============
whole run                                  7.74 G          100%
trigger schedulers of awaited events       1.39 G          18.0%
trigger evaluation, every time step        1.20 G          15.5%
``$readmemh`` of the window file           0.36 G          4.6%
bench processes on clk_core and clk_dl     0.06 G          0.8%
=========================================  ==============  =============

Before the window opens, with the design idle, a microsecond of simulated
time cost 22 M instructions against 35 M inside a window, so most of the cost
is per time step and not per unit of design activity. Verilator gives each
distinct awaited event of the bench (each ``wait (...)`` condition and
``@(negedge clk_fb)``) a trigger scheduler, and resumes and evaluates all 14
of them on every iteration of every time step. clk_ring and scan_clk toggled
at offsets of 1.3 and 2.9 ns, so their 400 edges per microsecond were time
steps of their own beside the 2,000 of clk_core.

Fix
===

Commit ``7e6570e``: every wait of the bench polls on falling clk_ring edges,
so only that event and the delays are left, and clk_ring and scan_clk toggle
on falling clk_core edges (offsets 1.0 and 3.0 ns). The checks are unchanged.
The instruction count of ``single`` fell to 5.16 G (-33%). The feedback
stream now starts on a clk_ring edge, up to 10 ns later than before, which
moves the clk_fb phase against clk_core: the workload's post figure is 5,030
cycles instead of 5,046, and the events of the reset cases move by up to
30 ns.

The table gives the CPU seconds of each run as Verilator reports them, built
with sign-off's flags from ``7113772`` and from ``9d2db93`` (the fix and the
new run), run one after the other for each case, three times, with the
smallest of the three. The load average was 7 to 9 throughout.

==============  ==========  ==========
Run             Before (s)  After (s)
==============  ==========  ==========
workload        2.12        1.53
single          1.10        0.73
rst_core        2.76        1.95
rst_fb          2.58        1.77
rst_ring        3.01        2.34
early_strobe    1.49        1.09
out_of_band     0.73        0.56
full_scale      0.76        0.54
backpressure    1.51        1.07
ring_meet       1.44        1.05
bank_lost       4.65        3.85
rst_core_ring   (new)       0.11
total           22.15       16.58
==============  ==========  ==========

Sign-off's own sum of the run times (``rtl_simulation_s``) moves with the
load, because it runs four at a time:

======================================  ===========  ============  =====================
Run of ``--only lock,design,bench``     Runs         Load average  ``rtl_simulation_s``
======================================  ===========  ============  =====================
``7113772``                             11           1 to 3        25.6 s
``7e6570e``                             11           4 to 5        17.8 s
``9d2db93``                             12           7 to 8        22.4 s
======================================  ===========  ============  =====================

Coverage on ``7113772`` and ``cc0dfad`` (``--only coverage``) has the same
uncovered lines and branches apart from one branch that ``rst_core_ring``
now reaches, the register file's cancel on a held response FIFO: lines
98.57% to 98.67%, branches 97.68% to 97.77%. Mutants on ``9d2db93``
(``--only mutants``): 30 of 30 caught over all modules, 17 of 20 in control
logic, with the same three survivors as before.

Not run: the gate-level runs (``gatesim``), which need the synthesised and
final netlists. The 44 s figure was not repeated, since its load is not
known.

Core reset during a request
===========================

``rst_core_ring`` (commit ``9d2db93``) resets the core while a read of
``CELL_ID`` and a ``WEIGHT`` write are inside it, each with a 1 ns and a
500 ns pulse. A probe of the register file in a copy of the bench, not
committed, placed the times: the request is popped 17.5 ns after the falling
clk_ring edge that ends its last byte, and the response is pushed 2 ns later
for the read and 6 ns later for the write. The run resets at 18.5 ns and
20.5 ns, and all four requests are answered 0x01. The read of ``CELL_ID``
after a 1 ns pulse goes on the 11th clk_ring edge after the release, since the
0x01 answer is still on the ring on the 8th. The other three go on the 8th.

``make reset-sweep`` on ``cc0dfad`` ran the case at 400 reset times, 0 to
49.875 ns after that edge, on the RTL and on a copy with the ``rside_held``
mutant. Every run passed on both::

   RTL
     answers 01 01 01 01 at 196 reset times, 0.000 to 24.375 ns
     answers 00 00 00 00 at 204 reset times, 24.500 to 49.875 ns
   rside_held
     answers 01 01 01 01 at 156 reset times, 0.000 to 19.375 ns
     answers 00 00 01 01 at 32 reset times, 19.500 to 23.375 ns
     answers 00 00 00 00 at 212 reset times, 23.500 to 49.875 ns
     answers differ from the unpatched sweep at 40 reset times, 19.500 to 24.375 ns

The answers are in the order read 1 ns, read 500 ns, write 1 ns and write
500 ns. The RTL answers 0x01 also when the response is already in the
response FIFO, up to 24.375 ns. The mutant gives the normal answer there,
which the interface allows, and no check of the run fails. ``make
reset-sweep-bad`` sees the sweep fail at all 40 of its reset times on a copy
whose ring node answers a core in reset with status 0x00. The sweep took
74 s for both copies, four runs at a time.
