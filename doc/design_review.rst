=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the case
that failed, its severity, what the plan now does, and the test or run that
covers it. Bench runs are named by their ``+test`` plusarg.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gates closed at the end of the window stopped the filter, FFT and
       correlator with about 5,000 cycles of work left, so a burst posted
       only when the next window opened. A gated wu port repeated one update
       through the gap.
     - serious
     - A gate's enable is its unit's pending work or its reset. A window only
       wakes units. The wu port stays on the free clock.
     - ``single``: one burst, then idle input. Post time measured and every
       update seen exactly once.
   * - R2
     - The kit's SRAM models OR each write into the old word and the 256x256
       model is an empty stub, so the in-place FFT and every read-merge-write
       give wrong data in simulation.
     - serious
     - Plain-overwrite models with the LEF's pin names for all four masters,
       named under ``[[macro]]``.
     - Unit benches of the models (a word overwritten with fewer ones). The
       top bench runs on these models.
   * - R3
     - At six lanes, one four-stream word a cycle left two lanes idle, and
       three or five lanes averaged two pairs a cycle.
     - serious
     - The correlator reads one subcarrier of all 16 streams from the four
       SRAMs at once into a staging buffer. Each lane takes the next
       (stream, subcarrier) pair with its own reference.
     - Correlator unit bench at 2, 4 and 6 lanes: cycles per symbol equal
       ``16 * pilots / CORR_LANES`` plus the pipeline.
   * - R4
     - The in-place radix-4 DIF leaves bin ``k`` in word ``rev4(k)``, and
       the plan's stream mapping gave streams 16 to 31 for SRAMs 4 to 7.
     - minor
     - Word ``n`` holds bin ``rev4(n)``. SRAM ``m`` holds streams
       ``4(m mod 4)`` to ``4(m mod 4)+3``.
     - FFT unit bench against the model, and every top bench run.
   * - R5
     - The decimator was unsized. A filter sharp enough to protect every
       subcarrier needs hundreds of taps of per-stream storage.
     - serious
     - One 32-tap polyphase stage with four partial sums a stream. The
       rejection per subcarrier is a stated limitation.
     - Rejection table in the specification, and ``out_of_band``.
   * - R6
     - A short core reset released the core before the ring side had seen
       it, so the core popped stale requests and the ring pointer jumped
       three Gray bits at once.
     - serious
     - Four-phase request and acknowledge through ``sync_2ff`` on both sides.
       Each side holds its half and its reset until the handshake is done.
     - ``rst_core``, ``rst_fb``, ``rst_ring`` with 1 ns and 500 ns pulses in
       mid-traffic, ``rst_core_ring`` with the core reset while a request is
       inside it, and the crossing FIFO unit bench.
   * - R7
     - After a clk_fb reset the ingest held default settings while the
       register file read back the programmed values.
     - serious
     - The core resends the whole settings set after every release of the
       settings FIFO, and the ingest opens no window until it holds a full
       set.
     - ``rst_fb``: the next window opens at the programmed position with no
       new writes.
   * - R8
     - With registered macro inputs the sample FIFO pointer crossed one
       clk_fb cycle before the macro write, so the reader could read an
       entry about 4 ns before it was written.
     - serious
     - The write pointer advances on the edge that writes the macros.
     - Every top bench run compares every burst with the model, on RTL and
       on both netlists.
   * - R9
     - With no work pending the gate enables reset to 0, so gated flops never
       saw their synchronous reset, and a core reset in mid-FFT left a write
       pipeline alive.
     - serious
     - The synchronized reset is ORed into every gate enable and held for the
       deepest pipeline plus two cycles.
     - The four-state reset simulation, and ``rst_core`` with a reset in
       mid-burst.
   * - R10
     - A strobe one cycle early inside a window restarted the stream halves
       and posted the rest of the window to swapped antennas.
     - serious
     - The ingest ignores the strobe and antenna select inside a window, marks
       the window bad, and the core drops it.
     - ``early_strobe``.
   * - R11
     - The cell table left out the dl port buffers and the SRAM input
       registers.
     - serious
     - Counted in their units.
     - Cell count by unit at the first synthesis, in the specification.
   * - R12
     - With those counts the block is above 50,000 cells even at two lanes.
     - serious
     - ``CORR_LANES`` is set from the first synthesis to come nearest 50,000.
       If still off, the planned size is corrected. Nothing is padded or cut.
     - Trial synthesis record in ``runs/``.
   * - R13
     - The logic budget per clk_core cycle was optimistic by about 20 ps.
     - minor
     - About 810 ps of library delay. Two stages per 16 x 16 multiply still
       fit.
     - Placed timing at SS within 5% of the period before routing.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The loop compared each gain with the weight that it updated. With a
       path gain of 0.9 and a stored weight of 1.0 the weight grew by 10% a
       burst until it saturated.
     - serious
     - The weight entry holds a fixed expected weight, written only from the
       ring, and a separate calibration weight. Gains are compared with the
       expected weight times the beam's boost.
     - The model's closed-loop test: the calibration weight settles near the
       target over the path gain.
   * - S2
     - A free-running NCO advanced 68.5 cycles a symbol for a 64-subcarrier
       offset, so the measured gain changed sign every symbol and read 40%
       of its value.
     - serious
     - The NCO phase is loaded at each symbol's prefix so that it is zero at
       the first useful sample. Test signals come from the NR symbol
       equation.
     - Every top bench run. The model's signals restart each subcarrier's
       phase at the useful start.
   * - S3
     - A ring reset cleared the write pointer before the reset request
       arrived, so the core compared a cleared pointer with a live one and
       replayed an old request.
     - serious
     - A side in reset freezes its pointer and raises its request. Pointers
       are cleared only after both sides have stopped and acknowledged.
     - Crossing FIFO unit bench with the request delayed against the pointer,
       and ``rst_ring``.
   * - S4
     - After a strobe inside a window the frame count, stream order and
       antenna select kept the old frame, and later windows closed good with
       exchanged streams.
     - serious
     - After a strobe inside a window no window opens until a strobe arrives
       while none is open.
     - ``early_strobe``.
   * - S5
     - A ring reset left the response of an already popped request, which
       then answered the next request.
     - serious
     - When the ring's reset request reaches the core, the register file
       cancels the pending response before acknowledging. A write that has
       reached its target completes.
     - ``rst_ring`` and the ring unit bench.

Layout findings
===============

Cases found in the routed databases and the release 1.1 trials. All four
are fixed. L2 is checked in CI; L1, L3 and L4 are closed on release 1.1's
release run of ``60effff`` (``runs/release_1.1.rst``), whose sign-off passed
with the figures given in each row. Run P13 of ``032fde3`` measured the same
figures first but failed sign-off's record check on a stale record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In the P8 ECO database 510 of the 512 rank 1 registers of the antenna
       bus stand along the south edge beside rank 2, not along the north edge.
       No flow script holds them there. The rank-to-rank hop is then a few
       microns with +6.2 ps of hold at FF, and the input hop carries about
       270 ps of wire and buffers at SS. Timing is met, but the plan's
       long rank-to-rank hop with no hold risk is not what was built.
     - moderate
     - ``flow/rank_bands.tcl`` places each rank register and its port
       buffer under its own pin in the rank's band and holds them from
       global placement on, without a region (row J1). The clk_dl mux is
       held while the tree is built, so that one tree reaches both bands.
       Closed on the release 1.1 run. In run P11 at global route, by the
       flow's estimate, the rank-to-rank hop holds by +83.1 ps at FF and
       clk_dl reaches the two ranks within 1.8 ps of each other at SS. On
       run P12's routed database, by the flow's extraction, it holds by
       +61.4 ps at FF and clk_dl has 23.4 ps of skew at SS. On the release
       run's database with sign-off's parasitics (as on run P13's) it holds
       by +61.8 ps at FF
       (+132.9 at SS, +89.0 at TT), clk_dl reads 242.6 ps max and 23.0 ps
       of skew at SS with the two ranks' means 6.7 ps apart, and every hop
       is inside the neighbours' budgets.
     - The band check in CI (``make check-floorplan``), seen to fail on
       ``rank_band_moved`` and on release 1.0's database. ``make
       tree-bus-report`` gives the hops per corner.
   * - L2
     - The fb, wu, ring and scan pins are placed by the pin placer after the
       first global placement pass, so their positions can move with the
       netlist, while chip integration plans with a frozen pin map. Only the
       dl pins, ``clk_dl``, ``clk_core`` and ``rst_core_n`` are placed by
       the floorplan.
     - moderate
     - Every signal pin is placed by the floorplan from rules by interface
       (``flow/pin_rules.tcl``), and the pin placer is no longer run. The
       positions depend only on the outline and the macros, which the same
       script places. Closed on the release 1.1 run: the floorplan check
       in its ``make signoff``, run on the signed-off database, computed
       every signal pin again from the rules and found none off its rule,
       off its edge or layer, or closer than its layer's spacing.
     - The floorplan check in CI computes every pin again from the rules,
       seen to fail on ``pin_moved`` (one pin) and on release 1.0's
       database (379 pins). The release 1.1 run's floorplan check
       (``runs/release_1.1.rst``).
   * - L3
     - The ECO's detailed reroute changes the wires of the nets that its
       repair touched. In run P9 the repair left setup at +5.5 ps or more
       on every endpoint, and after the reroute sign-off measured -0.4 ps at
       func SS on the correlator lane 0 sum ``s3_wi[17]`` to
       ``s4_w_sum[18]``. In the release run the repair reached +10.3 ps
       and sign-off +0.35 ps, so the reroute cost that path at least 9.9 ps.
     - moderate
     - Fixed at the cause and closed on the release 1.1 run. The
       lane's square trees and slope sums take two stages each (rows J3 to
       J6), multiplies are Booth mapped, the accumulators saturate at
       readout (J7), setup is repaired to 40 ps after the tree and to 20 ps
       at global route, and the ECO repairs to 20 ps whenever routed setup
       is under 10 ps (J2). Run P11 reached global route at +19.2 ps
       against -38.7 ps in 1.0. The release run (as P13 before it) reached
       +19.7 ps there and +29.8 ps on the routed database, and sign-off
       measured +29.6 ps at func SS,
       on the channelizer's mixer into the decimator: the lane no longer
       holds the worst path, and the ECO repaired only hold.
     - Run P11 (``runs/p10_p11_global_route.rst``). The release 1.1 run's
       global route and ECO logs and its sign-off slack
       (``runs/release_1.1.rst``).
   * - L4
     - clk_core's latest register arrives 397.4 ps after the clock pin at SS
       in run P11 at global route (the flow's estimate, 64.0 ps of skew),
       on ``u_channelizer.oscillator.sine_negative_reg``. Release 1.0's
       global-route database read 367.1 ps by the same method and signed off
       at 341.9 ps, so P11 would sign off near 372 ps against the 350 ps
       limit. The tree has 19,250 sinks against 18,339 in 1.0.
     - serious
     - Fixed in ``f16c2a8``; run P12's routed database reads 337.7 ps at
       SS by the flow's extraction (1.0 by the same method: 341.3 ps),
       and the release 1.1 run's signed-off database (as P13's) reads
       337.6 ps max and 64.4 ps of skew at SS (279.9 and 63.3 at TT, 252.7
       and 65.0 at FF); closed on that run. The
       correlator's larger tree took one more H-tree level and the tree
       builder padded the other branches to it (16 ps on the mean), and the
       oscillator's leaf hung 147 um from its tap through a repeater that
       stood beside the tap. ``flow/cts.tcl`` now removes such repeaters,
       moves far leaves to nearer taps of the same depth or, with no near
       tap, to the tree's point whose predicted arrival is nearest the
       tree's mean, gives each further leaf group a copy of its tap in place
       of an added level, and removes the level that only paired the clock
       gates. On P11's placement the clock tree stage's estimate fell from
       388.5 to 354.1 ps (1.0: 359.2 ps at the same stage). The pin stays
       on the north edge, as the plan places it. See
       ``runs/p11_clock_trials.rst``.
     - ``make tree-bus-report`` and the clock tree report in ``make
       signoff``.

Release 1.1 review
==================

Release 1.1 fixes the pins by rules, holds the antenna bus ranks in their
bands and gives the correlator lane its two added stages. The job was
reviewed before the change, and the lane change again after its RTL was
written, each time by reading it against the requirements and the plan.
Row J9 came later, from run P14, which ran the ECO's setup repair on the
release run's routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A placement region keeps every cell of other groups out of its area.
       The 1,024 dl port buffers come after global placement, the clock
       roots and muxes are placed 2 um below the core's top edge, and the
       clk_dl leaf buffers, the chain 15 lockup latch and hold buffers land
       at the rank registers. Under the north band 199 dl bits lie over the
       ping SRAMs and 12 over the gaps between them, so a cell pushed out of
       the band falls into the bank's pin channels.
     - serious
     - No region. A flow script finds the rank registers and their port
       buffers, places them together in their band and holds them there
       through every later stage. The rest of each band stays open.
     - The band check in CI, seen to fail on ``rank_band_moved``. The 1.1
       release run's floorplan check on its final database, which found
       every rank register and port buffer in its band
       (``runs/release_1.1.rst``).
   * - J2
     - The ECO kept the routed database whenever routed setup and hold were
       both positive, so a routed +4 ps would have gone to sign-off as
       +4 ps. When it repaired, it repaired to 10 ps, and in release 1.0 the
       reroute took 9.9 ps of that back (repaired +10.3 ps, signed off
       +0.35 ps).
     - serious
     - ``flow/eco.tcl`` repairs whenever routed setup is under the 10 ps
       aim, hold fails or the shift pass asks for delay cells, and repairs
       setup to 20 ps, the aim plus the reroute cost measured in 1.0.
     - The release 1.1 run's ECO log and sign-off slack
       (``runs/release_1.1.rst``), as run P13's before it: routed +29.8 ps,
       hold -3.5 ps, so the stage repaired hold only, and sign-off read
       +29.6 ps (reroute cost at most 0.2 ps). Neither run
       exercised the branch that this row is about, routed setup positive
       but under 10 ps. The stage's decision is now ``flow/eco_decision.tcl``,
       which ``make eco-decision`` in CI runs on written cases
       (``tests/cases/eco_decision``), seen to fail on the rule before 1.1
       (``eco_kept_positive``). Runs P14 and P15
       (``runs/p14_p15_eco_setup_repair.rst``) ran the repair on release
       1.1's routed database with the aim raised to 40 ps: P14 lost 20.3 ps
       of its repair at sign-off (row J9); P15, after the fix of J9, took
       setup from +29.8 ps routed to +40.8 ps at sign-off, 0.1 ps above its
       own figure. A routed block under the real 10 ps aim has not been
       met.
   * - J3
     - Each added lane stage moves the terms one cycle later. With two
       added stages and ``TERM_STAGE`` left at 6, every sum posts to the
       stream two lane groups away, and the correlator unit bench's bound on
       symbol time passes one added stage with no slack and fails two.
     - moderate
     - ``TERM_STAGE`` is 8 and the lane's busy flag covers all eight
       stages. The unit bench bound follows the lane depth.
     - The correlator unit bench at 2 to 6 lanes (fails with
       ``TERM_STAGE`` 7). The locked top-level bench, unchanged, with every
       result compared with the model. Post latency 5,036 cycles.
   * - J4
     - The unit bench's new bound still passed a lane with one more term
       register at every lane count. At five lanes symbol 1 took 225
       cycles for 192 lane cycles, equal to the bound. A correct lane spends
       exactly 16 cycles beyond its lane cycles and ALIGN, so the bound's
       allowance for ALIGN left one cycle of slack.
     - moderate
     - The bench counts the ALIGN cycles and requires every timed symbol to
       take its lane cycles, the fixed cycles and the lane stages exactly.
     - ``make corr-bench-bad``: the bench fails on
       ``tests/cases/corr_lane_slow`` (symbol 0 at two lanes, 1,034 cycles
       for 1,016).
   * - J5
     - The specification said that a reset in mid-symbol adds nothing to
       the sums. The output registers of stages 3 and 8 ignore the reset,
       so in its first cycle the rings, which have no reset, still add the
       group that was in stage 7.
     - minor
     - The specification states it. Results are unaffected, because only a
       burst whose symbol 0 has cleared the sums can post.
     - The correlator unit bench's reset burst and the bursts after it,
       compared with the model.
   * - J6
     - The post latency table kept 500 cycles for the last symbol's
       correlation at two lanes. With eight stages a 60-pilot symbol takes
       up to 504.
     - minor
     - 505 cycles in the table, 5,145 in total, against 10,000.
     - The unit bench's ``lanes_2_symbol_1_cycles`` figure (504).
   * - J7
     - The power and error rings now saturate at readout from a sticky flag
       (the path from ``term_p`` into ``ring_p`` was the worst at placement
       in one trial run). No top-level case brings a sum near 2^24, the
       largest being 0x2bf19a in ``full_scale``, so only the correlator unit
       bench sets the flag, and CI did not run that bench. A readout
       without saturation, a flag that is not sticky or one that survives
       ``clear`` would all have passed CI.
     - moderate
     - ``make ci`` runs the correlator unit bench at 2 to 6 lanes (``make
       corr-bench``), which saturated 31 of 64 power sums and 20 of 64
       error sums with its first seed over its first eight bursts, and 40
       of 80 and 27 of 80 once the rail burst of J8 was added. The change
       itself is proved equal to the accumulator that saturated in the
       adding cycle, at 2 to 6 lanes, by temporal induction on the two
       designs side by side (``make accum-equiv``): each power and error
       ring place of the old design equals the new place as read out, and
       every output is equal.
     - ``make corr-bench`` in CI. At four lanes each of the three faults
       fails it with 7 to 21 wrong result words. ``make accum-equiv`` in
       CI, seen to fail on ``tests/cases/corr_flag_bit24`` (base case
       falsified at two lanes).
   * - J8
     - A flag set from the sum's bit 24 alone, missing an overflow that
       shows only in bits 26:25 (a single error term of 2^25 onto a small
       sum), passes the unit bench with seeds 1 and 2, since the same
       streams overflow again later.
     - minor
     - The unit bench has a ninth burst, placed last so that the first eight
       keep their stimulus. Stream 5 swings between opposite rails at PSS
       bins 56 and 57, which adds one error term of exactly 2^25 to an
       empty sum, and stream 10 does the same at SSS bins 56 and 57 onto a
       sum of about 2^22. Both streams are quiet elsewhere. The
       generator stops unless each of these sums passes 2^24 and a flag
       taken from bit 24 alone would miss it.
     - ``make corr-bench-sat-bad``, run in CI. The bench at two lanes fails
       on ``tests/cases/corr_flag_bit24`` with two wrong error sums
       (0x40bb2c and 0x802ef9 for 0xffffff) and nothing else. It fails the
       same way at 2 to 6 lanes with seeds 1 and 2.
   * - J9
     - The ECO's setup repair swapped the inputs of 16 gates, eight of them
       on the correlator's stage 7 power sum, and timed the nets that it
       moved with estimated wires, lower than sign-off's extraction (2.22
       against 3.52 fF on one of them). In run P14, with the aim at 40 ps,
       the repair read +50.1 ps and sign-off +29.8 ps, on that path, which
       had +40.7 ps before the ECO. The nets of a cell whose pins were
       swapped were not on the reroute list, which held only those of new,
       resized and moved cells; the router connected them anyway.
     - serious
     - The setup repair swaps no pins (``-skip_pin_swap``), and every net
       given to or taken from a pin of a cell in its place is rerouted.
       With the aim unset the stage writes the release run's database
       before routing byte for byte.
     - Run P15 (``runs/p14_p15_eco_setup_repair.rst``): repair +40.7 ps,
       sign-off +40.8 ps, lvs and routing pass. Resized and new cells are
       still timed on estimated wires; P15 lost nothing to that.

Faults found in release 1.1
===========================

Five faults were found in release 1.1 by working cases through the
interface and the specification. Each is mended in the RTL together with
the documents, and each has a test that fails on release 1.1's RTL and
passes on the mended one. The mended design takes a new layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``wu_valid`` stayed high for one clk_core edge after rst_core_n fell,
       so an update waiting on the port went on that edge with the core in
       reset. At power-up with the pin low the port could show a random
       update at the first edge. The wu port took the registered domain
       reset, one edge after the synchronizer.
     - serious
     - ``wu_data``, ``wu_valid``, ``ring_out_data`` and ``ring_out_valid``
       pass a clamp with their domain's ``rst_sync`` output, which is
       asserted with the pin. No port register takes the raw reset. The
       constraints bound the clamp paths with a written reason.
     - The bench's wu monitor in every run, the ``rst_core`` run's event 9
       (a reset while an update waits) and the random power-up state of
       ``rst_core`` and ``rst_core_ring``.
   * - F2
     - A DMRS pilot sent at the standard's power gave ``Z`` at 0.707 of a
       PSS or SSS pilot, because the specification halved ``Y * conj(X)``
       instead of scaling it by 1/sqrt(2). Each SSS and DMRS join in
       symbol 2 added about 0.09 ``|Z|^2`` to ``E``. The stimulus sent the
       DMRS 3 dB hot and hid it.
     - serious
     - ``Z = (181 * Y * conj(X) + 2^7) >>> 8`` for DMRS in the
       specification, the model and the lane, which is nine stages deep.
       The stimulus sends DMRS and PBCH data at the standard's power.
     - ``make pilot-units`` in CI (DMRS alone against SSS alone through one
       channel, and a clean standard SSB with ``E`` = 0), seen to fail on
       ``dmrs_halved``. Every bench run against the model.
   * - F3
     - Under a wu stall the next post of the same beam and antenna select
       overwrote result entries that the loop unit had not yet read, so
       updates 4 to 15 of one burst carried the next burst's gains.
     - serious
     - The loop unit reads the burst's 16 entries into a gain store before
       it takes the burst. The back-pressure rule is unchanged.
     - The ``rst_core`` run's event 10 (three windows of one beam under one
       stall).
   * - F4
     - A ring packet cut short upstream left the node with its answer or
       the next packet straight behind it, and the next node took the two
       as one packet.
     - serious
     - The pass-through queue keeps each byte's last-byte flag, and the
       node leaves one idle cycle after a packet cut short.
     - The bench's ring framing monitor, the cut packets in every run's
       background traffic and the ring unit bench (``make ring-bench`` in
       CI).
   * - F5
     - A reset rising inside the capture window of a push edge could reach
       the pointer, the word enables and the request of a crossing FIFO
       half on different edges, and the other side could take a mixed word.
     - serious
     - Each FIFO half registers its reset once, and only that register
       takes the synchronizer's output.
     - ``make cdc-window`` in CI (flops that resolve a change inside their
       capture window at random), seen to fail on ``fifo_raw_reset``.
