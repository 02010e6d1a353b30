=====================================
Snowberry-SSBM block specification
=====================================

Snowberry-SSBM (``ssbm``) is the SSB power and EVM self-monitor of the radio
unit's front-end chip. It cuts every SSB burst out of the 16 observation
streams, measures each observed antenna against the burst's beam, keeps the
results in a memory that the register ring can read, and sends corrected
calibration weights and per-beam boosts to the beamformer. The beamformer's
512-bit antenna bus also passes through the block on its own clock, two
register stages deep.

The block is one flat hardened level in ASAP7 with its core clock at 1.0 GHz.
Ports, registers, the ring protocol and the ordering rules are in
``doc/interface.rst``. This document gives the function, the number formats
and the derived budgets.

Numerology and data flow
========================

The observation chain delivers 16 streams of 16-bit complex samples at
61.44 MS/s (30 kHz subcarrier spacing, 2048-point grid). An SSB occupies
four OFDM symbols of 240 subcarriers. Every SSB symbol has the normal cyclic
prefix of 144 samples, so a symbol is 2,192 samples long and an SSB window
is 8,768 sample times.

.. code-block:: text

   fb pins -> ingest (clk_fb) -> sample FIFO, 4 x fakeregfile_64x64 -> reader (clk_core)
     -> channelizer: NCO mix, 32-tap decimator by 8, CP removal, packer
     -> symbol bank: 8 x fakeram_256x128, ping (0-3) and pong (4-7)
     -> radix-4 FFT in place -> correlator, CORR_LANES lanes
     -> result: fakeram7_256x256 -> loop unit <-> weights: fakeram_256x64 -> wu pins
   ring pins <-> ring node (clk_ring) <-> request and response FIFOs <-> register file (clk_core)
   dl_in pins -> rank 1 (clk_dl) -> rank 2 (clk_dl) -> dl_out pins

The core takes one sample a cycle. 16 streams at 61.44 MS/s need 983.04 M
samples a second, which is 98.3% of clk_core, so the reader only waits on
the FIFO.

Sample numbering
----------------

Each ``fb_valid`` cycle carries eight complex samples. Sample ``s`` of the
cycle is ``fb_data[32s+15:32s]`` (I) and ``fb_data[32s+31:32s+16]`` (Q), two's
complement. The cycle on which ``fb_frame`` is high carries streams 0 to 7 of
sample time 0 of a half-frame. The next valid cycle carries streams 8 to 15 of
the same sample time, and the two alternate from then on. The sample time
``t`` is the number of valid cycles since the strobe, divided by two.
``fb_ant_sel`` is sampled with ``fb_frame``, and stream ``s`` then observes
antenna ``16 * fb_ant_sel + s``.

Ingest (clk_fb)
===============

The ingest registers the fb pins, counts sample times from the last accepted
strobe and opens a window at each enabled SSB position. Position ``i``
(``SSB_POS[i]``, 19 bits) is the sample time of the first prefix sample of the
SSB's first symbol, and ``SSB_MASK[i]`` enables it. The SSB index ``i`` is
also the beam.

A window covers sample times ``SSB_POS[i]`` to ``SSB_POS[i] + 8767``, that is
17,536 valid cycles, each written as one 256-bit FIFO entry. Only one window
is open at a time. A position that falls inside an open window is skipped.
While a window is open the ingest ignores ``fb_frame`` and ``fb_ant_sel`` and
writes the whole window.

Before the first entry the ingest pushes an opening descriptor (SSB index,
antenna select and a 4-bit window sequence number) into the descriptor FIFO,
and after the last entry a closing descriptor (good or bad). A window is bad
when:

- ``fb_frame`` rises inside it, or
- ``fb_valid`` stays low for more than 64 cycles inside it, or
- the sample FIFO is full when an entry must be written.

A strobe inside a window leaves the window its full length. A gap or a full
FIFO ends the window at once, and its closing descriptor carries the number
of entries written, so the reader knows where it ends. A position is skipped
while the descriptor FIFO is full, and of two equal positions the lowest
index wins.

The window sequence number is 0 after a clk_fb reset and steps by one,
modulo 16, after every window that opens, whether it ends good, bad or cut
short. A clk_core reset leaves it alone.

After a strobe inside a window the ingest opens no further window until a
strobe arrives while no window is open. The frame count, the stream order and
the antenna select are then taken from that strobe. Windows opened at the old
positions would otherwise carry exchanged stream halves and wrong antennas
and close as good.

The ingest opens no window until it holds a complete set of settings (see
Resets). The settings are ``SSB_MASK``, ``SSB_POS[0..7]`` and the enable bit
of ``CONTROL``.

Sample FIFO
===========

The sample FIFO has 64 entries of 256 bits, held in four ``fakeregfile_64x64``
macros (macro ``j`` holds bits ``64j+63:64j``). The write side runs on clk_fb
and the read side on clk_core, with one pair of 7-bit Gray pointers crossing
through ``sync_2ff``. The macro inputs are registered, so the macro writes
entry ``n`` on the clk_fb edge after the entry's data is registered. The
write pointer advances on that same edge, so the reader never sees an entry
before it is written.

Reader (clk_core)
=================

The reader pops the descriptor FIFO, then reads the window's 17,536 entries
and hands one sample a cycle to the channelizer, streams 0 to 15 in order for
each sample time. After the last entry it waits for the closing descriptor
and passes its good flag to the channelizer. A macro read takes one cycle,
and the reader keeps a two-entry output buffer so that it reads ahead.
The reader acts on a descriptor one cycle after it reaches the head of the
descriptor FIFO, and starts no new entry in the cycle of its arrival.

Channelizer (clk_core)
======================

NCO and mixer
-------------

``NCO_OFFSET`` is the SSB's center relative to the observed carrier in whole
subcarriers, ``m``, a signed 11-bit number. Because the shift is a whole
number of subcarriers, the oscillator's phase is an 11-bit count of
``2*pi/2048``. At the first prefix sample of each symbol the phase is loaded
with ``(-144 * m) mod 2048``, so it is zero at the first useful sample, where
every NR subcarrier's phase restarts. It then advances by ``m`` once per sample
time (once for all 16 streams).

Each sample is multiplied by ``exp(-j * 2*pi * phase / 2048)``. The table
holds ``C(p) = round(32767 * cos(2*pi*p/2048))`` and
``S(p) = round(32767 * sin(2*pi*p/2048))`` (round half away from zero).
With input ``x = xi + j*xq``:

.. code-block:: text

   ui = (xi*C + xq*S + 2^14) >>> 15
   uq = (xq*C - xi*S + 2^14) >>> 15

both saturated to 16 bits. ``>>>`` is an arithmetic shift, so the rounding is
half up.

Decimator
---------

One polyphase FIR stage of 32 taps decimates each stream by 8. With ``u[n]``
the mixed samples of one stream from the start of the window (``n`` = 0 at
the window's first sample time, ``u[n] = 0`` outside ``0 <= n < 8768``),
output ``m`` is:

.. code-block:: text

   p(t, n) = (h[t] * u[n]) >>> 9                       (24 bits)
   y[m]    = sat16((sum over t = 0..31 of p(t, 8m + 16 - t) + 2^5) >>> 6)

for I and Q alike. Output ``m`` is complete when input ``8m + 16`` arrives,
so after the window's last sample the channelizer feeds 16 sample times of
zeros to complete symbol 3.
Its taps are centred on input ``8m + 0.5``, so the group delay is half an
input sample and needs no correction beyond the prefix. Each stream keeps
four open partial sums of 24 bits for I and for Q in rotating registers
(16 x 4 x 2 x 24 bits), and eight real multipliers run every cycle. The sum
of ``|h|`` stays below 1.5 x 32768, so a partial sum never overflows.

Every update of the partial sums is spread over two places of the 16-place
ring. The first adds the low 12 bits and keeps their carry beside the high
half in carry-save form, and the second adds the high half. Rounding and
saturation then take a register stage each, so output ``m`` leaves the
decimator five cycles after input ``8m + 16`` of its stream enters it.

``h`` is a 16-bit symmetric low-pass design whose taps sum to 32768, for unit
gain in the pass band. It is generated by ``model/coefficients.py`` and
committed with the generator.

The coefficients trade the transition band against the 32 taps: the pass band
reaches the SSB's outer subcarriers at 3.6 MHz and the first alias sits at
7.68 - 3.6 = 4.08 MHz. The rejection at each subcarrier is a known limitation
and is tabled under Known limitations from the model.

Prefix removal and packing
--------------------------

Symbol ``l`` of the window (``l`` = 0 to 3) is outputs ``274l`` to
``274l + 273``. The first 18 are its prefix and are dropped. Useful sample
``v`` = 0 to 255 is output ``274l + 18 + v``. The packer collects the useful
samples of streams ``4g`` to ``4g+3`` into one 128-bit word, stream ``4g+i``
in bits ``32i+31:32i`` (I low, Q high), and writes it to word ``v`` of SRAM
``g`` of the bank being filled.

Symbol bank (clk_core)
======================

Eight ``fakeram_256x128`` macros form two banks: ping (SRAMs 0 to 3) and pong
(4 to 7). SRAM ``m`` holds streams ``4(m mod 4)`` to ``4(m mod 4)+3``. Symbols
0 and 2 of a window go to ping, 1 and 3 to pong. Each bank has a state:

====================  ===========  =======================================
State                 Owner        Leaves when
====================  ===========  =======================================
free                  none         the channelizer starts a symbol in it
fill                  channelizer  the symbol's last useful sample is written
transform             FFT          the fourth stage's last word is written
correlate             correlator   the symbol's results are accumulated
====================  ===========  =======================================

Each bank also carries its symbol's tags: symbol number, SSB index, antenna
select, window sequence and, for symbol 3, the good flag. If the channelizer
needs a bank that is not free, the window is dropped and ``burst_lost`` is set.
This does not happen at the specified input rate.

Every SRAM input comes from a register next to the macro, and every output
goes straight into its consumer's register.

The channelizer asks for its bank when a symbol's first output leaves the
decimator, and the bank answers within the 18 prefix outputs. A refused bank
loses the window with one ``BURST_LOST`` event, and no further symbol of that
window is requested. An aborted window returns its bank to free.

FFT (clk_core)
==============

A 256-point radix-4 decimation-in-frequency FFT runs in place on each of the
16 streams of a bank, four stages with sub-FFT lengths ``L`` = 256, 64, 16
and 4 (``Q = L/4``). A butterfly on ``a, b, c, d`` at positions
``r, r+Q, r+2Q, r+3Q`` of a block (``r`` = 0 to ``Q-1``) computes:

.. code-block:: text

   y0 = a + b + c + d
   y1 = a - j*b - c + j*d
   y2 = a - b + c - d
   y3 = a + j*b - c - j*d
   z_k = sat16((y_k + 2) >>> 2)               (I and Q, 18 bits to 16)
   out_k = z_k * W(k*r, L)                    stored at position r + k*Q

``W(e, L) = exp(-j*2*pi*e/L)`` as 16-bit ``(wr, wi)`` with
``wr = round(32767*cos(2*pi*e/L))`` and ``wi = round(-32767*sin(2*pi*e/L))``.
Where ``k*r = 0`` the twiddle is exactly 1 and ``out = z`` bit for bit. Otherwise:

.. code-block:: text

   out_i = sat16((zi*wr - zq*wi + 2^14) >>> 15)
   out_q = sat16((zi*wi + zq*wr + 2^14) >>> 15)

After four stages word ``n`` of each SRAM holds bin ``k`` with
``n = rev4(k)`` (base-4 digit reversal of the 8-bit index). The bins are
``DFT(x)/256`` apart from rounding.

Each stage reads four words (one from each of positions ``r + kQ``) of one
SRAM, computes four butterflies (one per stream of the word) and writes four
words back. Reads and writes always go to different SRAMs of the bank, which
cycles through its four SRAMs, so a stage takes 1,024 cycles and a symbol
about 4,200.

Correlator (clk_core)
=====================

References
----------

``N_ID = CELL_ID`` (0 to 1007), ``N_ID1 = N_ID div 3``, ``N_ID2 = N_ID mod 3``.
The SSB's subcarriers are ``k`` = 0 to 239, and subcarrier ``k`` is FFT bin
``b = (k + 136) mod 256``, at word ``rev4(b)``.

- PSS, symbol 0, ``k`` = 56 to 182: ``X = 1 - 2*x((n + 43*N_ID2) mod 127)``
  with ``n = k - 56``, ``x(i+7) = x(i+4) xor x(i)``, ``x(0..6) = 0,1,1,0,1,1,1``.
- SSS, symbol 2, ``k`` = 56 to 182: ``X = (1 - 2*x0((n + m0) mod 127)) *
  (1 - 2*x1((n + m1) mod 127))`` with ``m0 = 15*(N_ID1 div 112) + 5*N_ID2``,
  ``m1 = N_ID1 mod 112``, ``x0(i+7) = x0(i+4) xor x0(i)``,
  ``x1(i+7) = x1(i+1) xor x1(i)``, both starting ``1,0,0,0,0,0,0``.
- PBCH DMRS, symbols 1 and 3 at ``k = 4q + v`` (``q`` = 0 to 59), symbol 2 at
  ``k = 4q + v`` for ``q`` = 0 to 11 and 48 to 59, with ``v = N_ID mod 4``.
  Value ``m`` (0 to 143, in order of symbol, then subcarrier) is
  ``(1 - 2c(2m)) + j(1 - 2c(2m+1))``, unscaled. ``c`` is the length-31 Gold
  sequence of TS 38.211 section 5.2.1 with
  ``c_init = 2^11 (i+1)(N_ID div 4 + 1) + 2^6 (i+1) + v`` for SSB index ``i``.
  The standard sends this value divided by sqrt(2) (TS 38.211 section
  7.4.1.4.1), at the same energy per resource element as the SSS (TS 38.213
  section 4.1).

So a burst has 127, 60, 151 and 60 pilots in its four symbols, 398 in all.

Per pilot
---------

With ``Y`` the bin and ``X`` the reference (``xi, xq`` each -1, 0 or +1):

.. code-block:: text

   PSS and SSS:  Z  = Y * X                   (Zi = yi*xi, Zq = yq*xi)
   DMRS:         W  = Y * conj(X)             (Wi = yi*xi + yq*xq, Wq = yq*xi - yi*xq)
                 Zi = (181*Wi + 2^7) >>> 8
                 Zq = (181*Wq + 2^7) >>> 8

The factor 181/256 stands for the 1/sqrt(2) of the standard's DMRS value and
is 0.011% low, so with the SSB sent at the standard's power ``Z`` estimates
the channel in the same units for every pilot kind. A PSS or SSS component of
``Z`` reaches 32,768 and a DMRS component 46,336, so ``Z`` is 17 bits. Per
stream the correlator sums, over every pilot of the burst:

- gain ``G = sum(Z)``
- power ``P = sum((yi^2 + yq^2) >> 8)``
- slope ``S = sum((Z_k * conj(Z_p)) >>> 8)`` (I and Q each shifted)
- error ``E = sum(|Z_k - Z_p|^2 >> 8)``

where ``Z_p`` is the same stream's previous pilot in the same symbol, in
ascending subcarrier order. The first pilot of each symbol has no predecessor
and adds nothing to ``S`` and ``E``. The DMRS values are numbered by symbol
first and then by ascending subcarrier, so symbol 1 uses ``m`` = 0 to 59,
symbol 2 uses 60 to 83 and symbol 3 uses 84 to 143.

The sums never wrap (``P`` needs 32 bits) and saturate only when the entry
is packed.

Lanes and staging
-----------------

For each pilot subcarrier the correlator reads word ``rev4(b)`` of all four
SRAMs of the bank in one cycle into a 16-stream staging buffer. Its
``CORR_LANES`` lanes each take the next (stream, subcarrier) pair, streams 0
to 15 of one subcarrier and then the next, each lane with its own reference
value, so every lane is busy at any lane count. Before its first read a
symbol waits for the free-running lane pointer to bring stream 0 to lane 0,
which takes 0 to ``16 / gcd(CORR_LANES, 16) - 1`` cycles (up to 7 at two and
six lanes, 3 at four lanes and 15 at three and five). The symbol then takes
``ceil(16 * pilots / CORR_LANES)`` cycles plus the pipeline.

A lane is nine register stages deep. The DMRS scaling takes a stage of its
own, and the squares and the slope sums each take two, aiming at 20 ps of
setup margin at global route.

=====  ==================================================================
Stage  Registered at its end
=====  ==================================================================
1      the pair and its reference
2      ``Y * conj(X)``, and the partial products of ``|Y|^2`` compressed to
       four carry-save rows
3      ``Z`` and the gain term, from which ``Z`` is written to the estimate
       history and ``Z_p`` read from it, and ``|Y|^2`` as a carry-save pair
4      ``Z - Z_p`` and ``Z - j*Z_p``, and the pilot power ``|Y|^2 >> 8``
5      the partial products of the three squares ``|Z|^2``,
       ``|Z - Z_p|^2`` and ``|Z - j*Z_p|^2``, compressed to four carry-save
       rows each
6      the three squares as carry-save pairs
7      the three squares, from which ``|Z|^2`` is written to the power
       history and ``|Z_p|^2`` read from it
8      ``|Z|^2 + |Z_p|^2``
9      the power, slope and error terms
=====  ==================================================================

Both histories hold the last 16 (stream, pilot) pairs and shift by one lane
group every cycle, whether or not the lanes are busy. A history is written and
read at the same lane stage, so its read is always the same stream's previous
pilot, at any depth. The first pilot of a symbol adds nothing to ``S`` and
``E``, whatever the history holds.

The 16 stream accumulators are two rings that turn with the lane pointer. A
term leaves lane stage ``s`` when the pointer has moved ``s * CORR_LANES``
streams on, so the ring position that a lane adds into is offset by
``(s * CORR_LANES) mod 16``. The gain leaves stage 3 (``GAIN_STAGE``) and the
power, slope and error terms leave stage 9 (``TERM_STAGE``), which gives
offsets of 6 and 2 at two lanes. A symbol is complete when no stage of any lane
holds a valid pair, so the accumulators have taken its last terms before the
next symbol starts or the burst is posted. A reset clears every stage's valid
flag, but the output registers of stages 3 and 9 hold their group for the
first cycle of reset, and the accumulators, which have no reset, add it once.
This is harmless, because only a burst whose symbol 0 has cleared the sums can
post.

Posting
-------

The sums run over the whole burst in 16 stream accumulators. After symbol 3,
if the window closed good, the correlator posts the burst: for each stream it
writes the entry of antenna ``a = 16*ant_sel + s`` and beam ``i`` into the
result SRAM, merging it with the other entry of the word (read, merge, write).
A bad or lost burst writes nothing. The 16th write is the post, and the
burst's post time is counted from its last sample at the fb pins.

Result entry, 128 bits, entry ``e = 8a + i`` in word ``e >> 1``, bits
``[127:0]`` for even ``e`` and ``[255:128]`` for odd:

==========  =====  ==================================================
Bits        Field  Value
==========  =====  ==================================================
127:104     GI     sat24(Re G), signed
103:80      GQ     sat24(Im G), signed
79:56       PWR    sat24(P), unsigned
55:40       SI     sat16(Re S >>> 4), signed
39:24       SQ     sat16(Im S >>> 4), signed
23:0        ERR    sat24(E), unsigned
==========  =====  ==================================================

The correlator then hands the burst (SSB index, antenna select, sequence) to
the loop unit. It holds its next post until the loop unit has taken the
previous one, and it keeps the symbol 3 bank until the post is complete.

The correlator starts symbol 0 as soon as it takes it, since the PSS needs no
generator. The SSS and DMRS generators start with symbol 0 and are ready
before symbol 1 arrives. After ``wu_ready`` returns from a stall that lost a
window, the held burst is posted and the lost window's symbol 0 is released
in time for a window that opens 80 sample times later to find both banks
free (the ``bank_lost`` run checks this).

``CELL_ID`` and the SSB index are sampled when symbol 0 is accepted, and
symbol 0 always starts a new burst. A symbol 1 to 3 that is not the next one
expected, or whose window sequence differs from symbol 0's, is released at
once without reads, and that burst posts nothing.

Loop unit (clk_core)
====================

The weight SRAM holds one 32-bit entry per antenna and beam, entry
``e = 8a + i`` in word ``e >> 1`` (bits ``[31:0]`` for even ``e``). Its low
half is the expected weight ``EW`` (``EWI`` in ``[7:0]``, ``EWQ`` in
``[15:8]``), written only by the ring. Its high half is the calibration weight
``CW`` (``CWI`` in ``[23:16]``, ``CWQ`` in ``[31:24]``), which the loop
updates. All four are signed Q7. ``GAIN_MULT`` is unsigned. Keeping the
expected weight apart makes the loop settle near ``CW = T / h`` instead of
growing without bound, when the beamformer applies ``CW`` so that the next
measured gain is ``h * CW``. The loop converges while
``|1 - h / 2^LOOP_SHIFT| < 1``, which needs the phase of ``h`` within about
90 degrees, and it stops within about ``2^LOOP_SHIFT / |h|`` LSB of ``T / h``
because the shift rounds down. The model's closed-loop test shows both.

The loop unit takes a posted burst only once it has read the burst's 16
result entries and kept their scaled gains ``g`` in a store of its own (16
entries of 18 bits), which every antenna update and the beam power use. The
correlator may write the next burst's entries as soon as the post is taken,
and with the same beam and antenna select these are the same entries, so a
loop stalled by ``wu_ready`` would otherwise read the next burst's gains.
``GAIN_MULT`` is applied as the entries are read, and the copy adds about 35
cycles before a burst's first update. ``LOOP_SHIFT`` is read as each antenna
is computed and ``TARGET[i]`` at the boost decision, so a write to one of
these three registers while a burst is in the loop applies to what is
computed after it.

For each of the burst's 16 antennas in stream order:

.. code-block:: text

   g  = sat9((G * GAIN_MULT) >>> 16)          I and Q, from the result entry
   t  = sat9((EW * BOOST[i]) >>> 6)           BOOST is unsigned Q6
   d  = t - g                                 10 bits
   CW' = sat8(CW + (d >>> LOOP_SHIFT))

The loop writes ``CW'`` back (keeping ``EW``) and sends one antenna update on
the wu port. It writes each ``CW'`` when the update enters the wu port's
pipeline, up to three antennas ahead of the transfer, so after a core reset
the ``WEIGHT`` entries of up to three antennas whose updates were lost hold
their new ``CW``. After the 16 antennas it compares the beam's power
``PB = sum(gi^2 + gq^2)`` with ``TARGET[i]``: above ``TARGET + TARGET/8`` the
boost falls by one, below ``TARGET - TARGET/8`` it rises by one, saturating at
0 and 255, and otherwise it holds. ``TARGET/8`` is ``TARGET >> 3``, and ``PB``
is compared at full width. The boost update carries ``min(PB, 2^21 - 1)``. It then sends one boost update, changed or not. Each burst
therefore gives exactly 17 updates, in that order.

Register ring and register file
===============================

The ring node on clk_ring takes request packets addressed to this block off
the ring, passes them to the register file through the request FIFO and
sends the answer back on the ring. Other bytes pass through two registers.
The register file on clk_core holds the settings and status and gives
indirect access to the result and weight SRAMs. The formats are in
``doc/interface.rst``.

Antenna bus pipe (clk_dl)
=========================

``dl_in_data`` is registered in rank 1 along the north edge and again in rank
2 along the south edge, which drives ``dl_out_data``. The data leaves exactly
two clk_dl cycles after it enters. The ranks have no reset and no connection
to the rest of the block.

Clocks
======

=========  =======  ==========  =========================================
Clock      Period   Registers   Source
=========  =======  ==========  =========================================
clk_core   1000 ps  12,000      front-end PLL, north edge
clk_fb     8138 ps  700         observation chain, west edge
clk_dl     2034 ps  1,024       beamformer, north edge
clk_ring   10 ns    300         register ring, east edge
scan_clk   10 ns    all         test pin, east edge
=========  =======  ==========  =========================================

The functional clocks are asynchronous to each other. Each functional tree
starts at a ``clock_mux`` that selects ``scan_clk`` while ``scan_mode`` is 1.

Each tree is built to an insertion delay of at most 350 ps and a skew of at
most 80 ps at every corner. Insertion delay is the clock latency at a
register's clock pin, midway between its early and late arrival, counted from
the clock port with its driving cell. It is judged on the latest register,
and SRAM clock pins are left out. The clock buffers are SLVT, not LVT, because
the block is twice its planned size and the longer trunks need the faster
cells. They are under 2% of the cells.

The tree builder stops splitting its H-tree on the mean number of sinks per
branch, so in a dense corner one net drives many leaf buffers over a long
wire. We therefore add one buffer level above the leaf buffers after the
tree is built, one buffer for each group of leaf buffers within 40 um, and
halve every leaf wider than 50 um. On the P7 placement this took clk_core's
skew at SS from 77 to 46 ps and brought the wu port registers to within
25 ps of the tree's mean arrival (placement parasitics).

In shift, scan_clk drives all four trees, so every crossing becomes a path
inside one clock whose skew is the difference between two trees' insertion
delays. We balance the trees on the scan side of their muxes: the clk_fb,
clk_dl and clk_ring muxes take scan_clk through a buffer chain that brings
their registers' mean arrival at SS to clk_core's. The functional clocks do not
pass through these chains. Hold buffers then cover only the spread inside the
trees, and the crossings keep their functional bound of one period.

Clock gates (``clock_gate``, an ICG cell with its test enable on
``scan_en``) stop the channelizer, the FFT, the correlator and the loop unit
while they have no work. Each gate's enable is its own unit's pending work
(samples in flight, a bank in its state, a burst not posted, an update not
sent) ORed with the unit's synchronized reset. An open window only wakes a
unit and never stops one. The register file, the reader, the symbol bank
state and the wu port registers stay on the free-running tree.

Resets
======

``rst_core_n``, ``rst_fb_n`` and ``rst_ring_n`` are asynchronous, active low.
Each enters through a ``rst_sync`` in its own domain (asynchronous assertion,
synchronous release over two flops). Below it every flop has a synchronous
reset, since no ASAP7 scan flop has an asynchronous one. The synchronized
reset is distributed through registers and held for the deepest pipeline of
its domain plus two cycles. In shift mode ``scan_mode`` holds every
synchronized reset released. The clk_dl ranks have no reset.

The port registers of ``wu_data``, ``wu_valid``, ``ring_out_data`` and
``ring_out_valid`` see the distributed reset only an edge or more after the
pin falls, and they power up at random. Each of these outputs therefore
passes a clamp, an AND gate with the inverted ``rst_sync`` output of its
domain, which is asserted together with the pin. The clamp holds the output
low from the fall, without a clock, until the release edge, and the port
registers are cleared on that edge or earlier. The constraints bound the path
from the second ``rst_sync`` flop to the clamped outputs (550 ps to the wu
pins, 1 ns to the ring pins). The wire from the reset pin to that flop's clear
and its clear-to-output arc are not timed, because OpenSTA does not pass
clear arcs.

Crossing FIFOs and their reset handshake
-----------------------------------------

Every crossing FIFO is emptied on both sides by a reset of either domain,
however short. On reset, a side freezes its pointer and raises a request
register. The other side brings it across with ``sync_2ff``, stops its
transfers, clears its half and answers with an acknowledge register, which
comes back the same way. Only then does the first side clear its own pointer
and lower its request, and the other side then lowers its acknowledge. Each
side holds its half of the FIFO, and its own synchronized reset, asserted
until this four-phase handshake has completed. Because the pointers are
cleared only after both sides have stopped, no side ever compares a cleared
pointer with a live one.

The ``rst_sync`` output rises at any point of a cycle. If it reached the
flops of a FIFO half directly, a reset inside the capture window of a push
edge could let the pointer advance with only part of the word written, or
raise the request an edge after the pointer, and the other side would take
a mixed word. Each half therefore registers its reset once, in
``cdc_reset_handshake``, and only that register sees the raw level. The
hold, the pointer, the word enables and the request all follow the
registered reset, so a push on the edge of a reset is whole or absent.

A reset of one domain alone
---------------------------

- clk_core: the register file returns to its defaults (monitor disabled),
  every core pipeline is flushed and the banks return to free. SRAM contents
  are kept. The ingest receives a fresh settings set and drops any open
  window without a closing descriptor, since both FIFOs are being emptied. A burst cut short by a core reset is not posted, not
  counted in ``BAD_WINDOWS`` and does not set ``BURST_LOST``. While the core is in reset the ring node answers every
  request with status "core in reset". The ingest keeps counting sample
  times from its last strobe, so windows open at their positions, without a
  new strobe, once the settings are complete again.
- clk_fb: the ingest returns to idle and waits for a strobe. The core
  abandons any partly received burst, posts nothing for it and sets the
  sticky ``BURST_LOST`` flag. The burst is not counted as a bad window.
- clk_ring: the ring node drops any packet in flight. The register file keeps
  its contents. When the ring's reset request reaches the core, the register
  file cancels the response of any request it has already popped before it
  acknowledges. A request that it has already popped runs to its end through
  the ring reset, and only its answer is cancelled. So a ``WEIGHT`` access
  held by a wu stall still completes after the reset (a write still reaches
  its SRAM), and a request taken after the reset is answered only once that
  access has ended, after ``wu_ready`` returns.

After every release of the settings FIFO the core sends the complete
settings set again, and the ingest opens no window until it holds a complete
set, so its copy never differs from the register file.

No port accepts a transfer while the logic behind it is in reset.

Floorplan
=========

Size
----

The first synthesis at four correlator lanes gave 130,748 cells, far above
the plan's estimate of about 60,000 (run P1). ``CORR_LANES`` is therefore 2,
the value that comes nearest the planned size, and the block is 111,056 cells
after synthesis (run P2). The counts below are Yosys's generic gates by unit
before mapping, which is the only breakdown the flat flow keeps.

==========================================  =============  =========  ============
Unit                                        Plan estimate  Gates      Flops
==========================================  =============  =========  ============
channelizer                                 14,500         36,567     4,188
symbol bank and FFT                         14,500         32,682     5,403
correlator, 2 lanes                         13,500         31,898     6,731
loop unit                                   5,500          5,857      554
register file, ring node, crossing FIFOs    2,500          4,097      1,397
ingest, sample FIFO, reader, settings       4,000          3,820      1,808
result and weight ports, wu port            (in units)     1,488      486
antenna bus pipe                            2,100          1,024      1,024
clocking and resets                         400            115        22
==========================================  =============  =========  ============

The three largest units are two to three times their estimates for reasons
that the function fixes. The decimator keeps 3,072 partial-sum flops and
eight multipliers, the FFT needs three complex multipliers for one butterfly a
cycle, and each correlator lane forms three exact complex magnitudes for the
power, slope and error sums. The planned size is corrected to about 110,000
cells. Nothing is padded or cut.

Outline
-------

The outline is sized from the standard-cell area after scan replacement
(16,672 um2) and the macro area (15,667 um2) at 53% starting utilization, and
is 1.2 times taller than wide:

.. code-block:: text

   core area = (16,672 + 15,667) / 0.53 = 61,017 um2
   core      = 225.5 x 270.5 um
   die       = 236.8 x 281.9 um, with a 5.67 um margin for the core ring

The outline has been frozen since (a die of 237.168 x 282.150 um, core
225.828 x 270.810 um). Synthesis maps the library's half-drive cells (``xp5``,
``xp67`` and ``xp75``: the smallest XOR, XNOR and majority gates among them)
and bars those of a third of a drive and less. The current RTL's scan netlist
is 16,482 um2 of standard cells, which starts at 52.57% of the core.

Placement
---------

Data flows from west to east. The four sample FIFO macros stand in a column on
the west edge, mirrored (MY) so that their pins face the ingest and reader
logic. The symbol bank is two rows of four (ping on the north row, pong on the
south row). In each row the SRAMs face each other in pairs (MY, then R0)
across 15 um pin channels, and the FFT and correlator logic is placed in the
channels and between the rows. The result SRAM stands in the south-east
corner and the weight SRAM in the north-east corner beside the wu pins.

The antenna bus ranks sit in 12 um bands along the north and south edges,
next to their pins, and each ``dl_out_data`` bit is straight below its
``dl_in_data`` bit. The rank-to-rank hop is about 250 um long, a full clk_dl
cycle of setup with no hold risk, and the 512 wires cross the SRAMs on the
upper layers that the SRAMs leave free.

Every macro has a 2 um halo, and no standard cell is placed in a channel
narrower than 10 um. Signals route on M1 to M7 and the supplies on M8 and M9
above the cell rails.

Logic budget
------------

At SS with 5% derates, a clk_core cycle leaves about 810 ps of library delay
after 30 ps of uncertainty, the flop's clock-to-output and setup, and the
clock derate on the unshared part of the tree. Every 16 x 16 multiply spans
two register stages, and no stage holds more than one carry-save tree or one
adder of up to 38 bits. Placed timing must be within 5% of the period
(-50 ps) before the clock tree is built.

In release 1.0 the correlator lane's square trees and its three-operand slope
sums were among the worst paths at global route (-29.9 and -30.2 ps at func
SS). The carry-propagate stage between them, which also took off the DMRS
correction as a third operand, had only +14.4 ps on the routed database. Each
lane now spreads this work over five stages instead of three (stages 5 to 9
above):

- The square trees are cut two levels before their end, where they have four
  rows, to keep the added flops few.
- ``|Z|^2`` is squared from ``Z`` itself, with no DMRS correction, so stage 7
  holds only two-operand sums.
- The slope sums become two two-operand adders, one on each side of a
  register. The adder that reads the shared power history is in stage 8, and
  the differences are taken off in stage 9.

The DMRS scaling has stage 3 to itself. It is one carry-save tree of six rows
(the five shifted copies of ``W`` that make ``181*W``, and the rounding
constant) and an adder of 26 bits. Because the scaled ``Z`` is no exact
multiple of ``Y``, the pilot power has a fourth square tree, on ``Y``, in
stages 2 to 4. A component of ``Z - Z_p`` or ``Z - j*Z_p`` reaches 92,672
when a DMRS pilot is involved, so every tree takes operands below 2^17. A lane
synthesizes to 1,305 flops and 1,411 um2 of cells at SS.

Post latency
------------

From a burst's last sample at the fb pins to its post, at two lanes:

==================================  =======
Step                                Cycles
==================================  =======
sample FIFO and reader              60
decimator flush (16 sample times)   260
FFT of the last symbol              4,120
correlation of the last symbol      506
post (16 read-merge-writes)         200
loop unit gain copy                 35
total                               5,181
==================================  =======

The workload run of the bench at ``7e6570e`` measures 5,030 cycles to the
first wu update, against the limit of 10,000. With the lane at eight stages
(``534375d``) the same run measures 5,036, and with nine stages and the SSB
at the standard's power it measures 5,041, and with the loop unit's gain
copy 5,075. At two lanes the correlation of a
60-pilot symbol takes up to 504 cycles in the correlator's unit bench, and up
to 505 when ALIGN takes its longest.


Known limitations
=================

Decimator alias rejection
-------------------------

The 32-tap decimator cannot protect the SSB's outer subcarriers. The
transition from the SSB edge at 3.6 MHz to the first alias at 4.08 MHz is
0.48 MHz wide, and a filter that rejects there needs hundreds of taps of
storage for each stream, which no macro of the block provides. The outer
subcarriers therefore see energy from just outside the SSB (other channels of
the carrier) with little rejection, and the pass band droops by up to 5 dB at
its edges. The droop lowers every stream's gain estimate by the same fixed
factor, which ``GAIN_MULT`` absorbs, but it also weights the error and slope
sums toward the centre of the SSB. The table below comes from ``model/decimator_rejection.py``.

===========  ==============  ==============  ===================  ==============  ================
Subcarriers  Offset (kHz)    Gain (dB)       Nearest alias (kHz)  Rejection (dB)  All aliases (dB)
===========  ==============  ==============  ===================  ==============  ================
0 to 19      -3600 to -3030  -4.97 to -2.96  +4080                2.3             2.3
20 to 39     -3000 to -2430  -2.87 to -1.53  +4680                8.3             8.3
40 to 59     -2400 to -1830  -1.48 to -0.68  +5280                14.8            14.8
60 to 79     -1800 to -1230  -0.65 to -0.23  +5880                22.7            22.7
80 to 99     -1200 to -630   -0.22 to -0.05  +6480                33.5            33.5
100 to 119   -600 to -30     -0.04 to -0.00  +7620                53.7            50.8
120 to 139   +0 to +570      -0.04 to 0.00   -7620                53.7            50.7
140 to 159   +600 to +1170   -0.21 to -0.04  -6510                34.2            34.2
160 to 179   +1200 to +1770  -0.62 to -0.22  -5910                23.2            23.2
180 to 199   +1800 to +2370  -1.42 to -0.65  -5310                15.2            15.2
200 to 219   +2400 to +2970  -2.78 to -1.48  -4710                8.6             8.6
220 to 239   +3000 to +3570  -4.85 to -2.87  -4110                2.6             2.6
===========  ==============  ==============  ===================  ==============  ================

The worst rejection is 2.3 dB at subcarrier 0, from the alias at +4.08 MHz.
The PSS and SSS occupy subcarriers 56 to 182, where the rejection is at least
15 dB, and the PBCH DMRS spans the whole SSB.

Surviving mutants
-----------------

Sign-off's draw of mutants leaves three survivors in control logic (17 of 20
caught there, against a bar of 14) and one in the draw over all modules (29
of 30, against a bar of 26), in the mutants run of ``f3f6090``. The
bench cannot catch any of them, for the reasons below.

- ``~close_pending_q`` stuck at 1 in ingest's ``close_now``. The pending flag
  is set only on a closing cycle, whose edge also clears ``window_q``, and
  while it is set ``open`` is false and ``close`` is 0. The term never decides
  ``close_now``, so the mutant changes no output.
- ``symbol[1]`` inverted in the channelizer's symbol count. The count is read
  only where ``symbol_time`` is a multiple of 8 or 0, and since a symbol lasts
  2,192 sample times (an even number) the mutated count is zero exactly when
  the true one is. The mutant changes no output.
- ``~rside_held`` stuck at 1 in the response FIFO's ``rvalid``. The ring node
  can pop only in the first cycle of a hold, before the read pointer clears,
  so the mutant passes on one genuine response. That shows only when
  rst_core_n falls while a request is inside the core, where the interface
  allows either the normal response or status 0x01.
- ``rst_q | req_q | ack_q`` stuck at 0 in ``held`` of the settings FIFO's
  read half (clk_fb), which is then held by the peer's request and
  acknowledge alone. ``fb_rst`` rises at the same edge as the half's
  registered reset and stays up while its request does. The ingest pops no
  setting while ``fb_rst`` is up, so a word that the mutant offers then is
  never taken. Such a word can still stage positions in ``settings_rx``, and
  apply a set in the first cycle of the reset, but the reset clears
  ``complete`` and the next complete set rewrites every field. The
  acknowledge alone holds the half for one edge after the peer's request
  falls, when both pointers are already cleared and the write half is still
  held by that acknowledge, so ``rvalid`` is low anyway. The mutant changes
  no output.

For the first two, the reasoning above is all the evidence that the
repository holds. No proof or simulation in it shows them unreachable.

For the third, ``make reset-sweep`` runs the bench's
``rst_core_ring`` case at 400 reset times, 0 to 49.875 ns after the falling
clk_ring edge that ends the request's last byte, on the RTL and on a copy
with the mutant. Each run resets the core during a read and during a
``WEIGHT`` write, with a 1 ns and a 500 ns pulse. In the sweep of ``9f5ac44``
every run passed on both. The RTL answered status 0x01 up to 23.375 ns and
normally from 23.5 ns. The mutant gave the normal answer instead of 0x01 at
40 reset times from 18.5 to 23.375 ns, and nothing else differed. Before
the crossing FIFO halves registered their reset, each figure was 1 ns later
(sweep of ``cc0dfad``, run record "Bench run time and the rst_core_ring
run").

For the fourth, that no output changes rests on the reasoning above, and the
mutants run shows only that the twelve bench runs pass with it. The crossing
FIFO's unit bench pops without regard to a domain reset, so there the mutant
shows. That bench requires that a half which holds its own reset or request
(``wside_busy``, ``rside_busy``) offers no transfer. ``make cdc-held-bad``
runs it with the capture window model on a copy whose read half is held by
``clear`` alone, the peer's request and acknowledge, and requires each of
the four runs to fail on a word offered while the read side is busy.

The twelve bench runs take 16.6 s of CPU time together at a load average of
7 to 9, against 22.2 s for the eleven runs before the bench's waits were
changed (same record).

RTL freeze
==========

The RTL is frozen at commit ``b1d4914``, whose last RTL change is the
reader's registered entry-count successor (``73fd9b0``). The freeze follows
the routed run P5 and the placed and clock-tree run P6, whose remaining
misses lie in the clock trees, hold repair, the power grid and the
constraints, not in the RTL. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.
