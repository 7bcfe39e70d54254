.. ----------------------------------------------------------------------------
.. specification.rst    Okehampton-CHE design specification
.. ----------------------------------------------------------------------------

=====================================
Okehampton-CHE design specification
=====================================

1 Design
========

Okehampton-CHE is the channel estimator and layered-division equalizer of a
four-antenna ATSC 3.0 demodulator. It takes the cells of 8K FFT symbols,
estimates each antenna's channel from the scattered pilots, combines the four
antennas by maximum-ratio combining, decides and regenerates each core-layer
cell, corrects the channel estimates from that decision, cancels the core
layer and equalizes the enhanced layer. Both layers leave with a
channel-state weight.

The block is one flat level, ``okehampton_che``, in sky130hd. Its core clock
``clk`` runs at 79 MHz (12.66 ns) at the slow corner (ss, 1.60 V, 100 C), and
its configuration arrives on the demodulator's register ring at 25 MHz on
``ring_clk``. It holds about 49,000 standard cells and nine SRAM macros. No
partition is hardened, so flat timing is the sign-off timing.

The ports, registers, ring frames and reset behaviour that verification needs
are given in the interface specification. This document gives the processing,
the number formats, the memories, the correction loop, the floorplan and the
clocking.

1.1 Size
--------

The plan put the block at about 37,000 standard cells. Synthesis for the
slow corner first mapped the arithmetic to small gates (mostly two-input NAND
and XOR cells), which gave 83,432 cells in about the planned area. The
multipliers' partial-product sums are now mapped to the kit's full and half
adders, which gives 49,366 cells, 1.33 times the plan, in 0.448 mm2. The
parameter ``INTERP_TAPS`` is set to 4, the value in the accepted range of 4
to 8 whose count comes nearest the plan. The counts below are estimates of
the plan's kind, since the count follows the multipliers' mapping more than
the function.

=============  ===========  ======================  ===========================
INTERP_TAPS    Cells        Standard-cell area      Run
=============  ===========  ======================  ===========================
6              94,391       0.574 mm2               first synthesis
6              90,248       0.561 mm2               after the loop's stage
                                                    rebalance
4              82,849       0.517 mm2               synthesis at 4 taps
4              83,330       0.520 mm2               after the review changes
                                                    of section 7.5
4              83,432       0.519 mm2               register arrays mapped to
                                                    flip-flops (synth-5)
4              49,366       0.448 mm2               adders mapped to full and
                                                    half adders (synth-6)
=============  ===========  ======================  ===========================

2 Processing
============

2.1 Cell stream
---------------

Input cells arrive one antenna cell per cycle. Within a symbol, carrier ``k``
brings the cells of antennas 0 to 3 on four consecutive cycles, and carrier
``k + 1`` follows at once. A symbol holds ``NOC`` carriers (register
``NOC``), so an 8K symbol with no carrier reduction takes 27,652 cycles. The
type of a carrier is the ``fft_type`` of its antenna 0 cell.

The pipeline never stalls. Units that work once per carrier run on one cycle
in four. Each data carrier (type 0) gives one core-layer cell and one
enhanced-layer cell at the outputs, in carrier order. Pilot carriers (types 1
to 3) give no output.

2.2 Number formats
------------------

All quantities are two's-complement integers. Complex values have an I and a
Q part of the same width and rule. The following operators are used
throughout, and every rounding in the block is one of them.

=================  ==========================================================
Operator           Definition
=================  ==========================================================
``rsh(x, s)``      ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, and ``x``
                   for ``s = 0`` (round half up)
``sat(x, n)``      ``x`` limited to ``[-2^(n-1), 2^(n-1) - 1]``
``usat(x, n)``     ``x`` limited to ``[0, 2^n - 1]``
``sgn(x)``         ``+1`` for ``x >= 0``, else ``-1``
=================  ==========================================================

The scales below give the value that stands for 1.0. They are a convention
for the scenario generator and the registers, and the hardware works on the
integers alone.

==============================  ======  ========  ============================
Quantity                        Bits    1.0 is    Notes
==============================  ======  ========  ============================
Input cell ``Y``                10 s    128       unit-power data at 128
Channel estimate ``e``, ``h``,  10 s    128
``H``
Pre-combined ``W``              12 s    256       ``conj(H)·Y``
Channel power ``Q``             12 u    256       ``abs(H)^2``
Correction ``c``                12 s    1024      reset to ``(1024, 0)``
Correction power ``K``          12 u    1024      reset to 1024
Sums ``S``, ``P``               19 s,   1024
                                18 u
Equalized cell ``z``            11 s    256       core-layer output
Regenerated point ``X``         10 s    256
Enhanced-layer cell             10 s    256
==============================  ======  ========  ============================

2.3 Pilot tracker
-----------------

The reference sign of carrier ``k`` is the scattered-pilot sequence of
ATSC 3.0 (A/322, Physical Layer Protocol, pilot reference sequence), a
13-stage PRBS with generator X^13 + X^4 + X^3 + X + 1. Its register ``s`` is
loaded with 0x001B at carrier 0 of every symbol and shifts once per carrier:
``r_k = s[0]`` and then ``s = {s[0] ^ s[1] ^ s[3] ^ s[4], s[12:1]}``. The
first 32 bits, from carrier 0, are 11011000 00000001 01000000 11101110. The
reference value is ``p_k = 1 - 2·r_k``, so a bit of 1 negates the pilot.

A cell of antenna ``a`` at carrier ``k`` updates the grid when its own
``fft_type`` is scattered pilot (1) or edge pilot (3) and ``k`` is a multiple
of ``Dx``. Its column is ``j = k / Dx``, and its estimate is

``e = sat(rsh(p_k · Y · BOOST, 7), 10)``

for I and Q, where ``BOOST`` is the reciprocal of the pilot amplitude with 7
fraction bits. The tile reads the column's old word and writes a new one.

* In a warm-up symbol, the new word holds ``e`` with zero slope, and the old
  word is ignored.
* Otherwise the slope is ``sat(rsh(e - e_old, log2(span)), 6)``, with a span
  of ``Dy`` symbols for a scattered pilot and 1 for an edge pilot.

Continual pilots (type 2) and pilot tags off a column update nothing.

2.4 Grid word
-------------

Each column of each antenna has one 32-bit word.

=========  ===========  ================================================
Bits       Field        Format
=========  ===========  ================================================
31:22      ``e_I``      10 s, latest estimate
21:12      ``e_Q``      10 s
11:6       ``d_I``      6 s, slope per symbol
5:0        ``d_Q``      6 s
=========  ===========  ================================================

Column ``j`` is held in the even SRAM of the antenna's pair when ``j`` is
even and in the odd one otherwise, at address ``floor(j / 2)``.

2.5 Extrapolation and frequency interpolation
---------------------------------------------

For carrier ``k``, ``j0 = floor(k / Dx)`` and ``r = k mod Dx``. The last
column is ``J = (NOC - 1) / Dx``. The window holds ``T = INTERP_TAPS``
columns, ``A = min(3, floor(T / 2))`` of them ahead of ``j0`` and
``B = T - 1 - A`` behind it, so tap ``t`` (0 to ``T - 1``) is column
``j0 - B + t``.

============  ====  ====  ==============================
``T``         A     B     Columns, relative to ``j0``
============  ====  ====  ==============================
4             2     1     -1 to 2
5             2     2     -2 to 2
6             3     2     -2 to 3
7             3     3     -3 to 3
8             3     4     -4 to 3
============  ====  ====  ==============================

The age of column ``j`` in a symbol of pilot phase ``p`` is
``(p - j) mod Dy``, and 0 for the edge columns 0 and ``J``. Each column is
extrapolated to the current symbol as ``h = sat(e + d · age, 10)``.

When every tap lies within 0 to ``J``, the interpolated estimate is

``H = sat(rsh(sum over t of C[Dx][r][t] · h_t, 8), 10)``.

``C`` is the Lagrange basis on the nodes ``n_t = t - B`` at ``x = r / Dx``,
``C = floor(256 · L_t(x) + 1/2)``, computed exactly in rational arithmetic.
At the band edges, where some tap falls outside 0 to ``J``, the estimate is
``h_j0`` when ``r = 0``, and otherwise

``H = sat(rsh((256 - F) · h_j0 + F · h_(j0+1), 8), 10)`` with
``F = floor((256 · r + Dx / 2) / Dx)``.

2.6 Pre-combiner
----------------

For each antenna cell,

* ``W_I = sat(rsh(H_I·Y_I + H_Q·Y_Q, 6), 12)`` and
  ``W_Q = sat(rsh(H_I·Y_Q - H_Q·Y_I, 6), 12)``,
* ``Q = usat(rsh(H_I^2 + H_Q^2, 6), 12)``.

2.7 Correction loop
-------------------

Each antenna has a correction ``c`` and its power ``K``. For a carrier,

1. ``A_a = conj(c_a)·W_a``, with ``A_I = rsh(c_I·W_I + c_Q·W_Q, 8)`` and
   ``A_Q = rsh(c_I·W_Q - c_Q·W_I, 8)``, and ``B_a = rsh(K_a · Q_a, 8)``.
2. ``S`` and ``P`` are the sums of ``A_a`` and ``B_a`` over the four
   antennas.
3. When ``P = 0``, ``z = 0``. Otherwise ``n`` is the position of the leading
   one of ``P`` (0 to 17), ``M = P · 2^(17 - n)``, ``i = M[16:11]`` and
   ``f = M[10:4]``. The reciprocal is
   ``R = T0[i] - rsh(T1[i] · f, 7)``, where
   ``T0[i] = floor(2^29 / (2^17 + 2^11 · i) + 1/2)`` and
   ``T1[i] = T0[i] - T0[i + 1]`` (``T0[64]`` taken by the same formula).
4. ``Sn = sat(rsh(S · 2^(17 - n), 7), 14)`` and
   ``z = sat(rsh(Sn · R, 14), 11)``.
5. The decision works on ``|z_I|`` and ``|z_Q|``. For QPSK,
   ``X = (sgn(z_I) · 2·QL, sgn(z_Q) · 2·QL)``. For the 16-point
   constellation, the point ``m`` (0 to 3) with the smallest
   ``(|z_I| - 2·u_m)^2 + (|z_Q| - 2·v_m)^2`` is chosen, the lowest ``m`` on
   a tie, and ``X = (sgn(z_I) · 2·u_m, sgn(z_Q) · 2·v_m)``. Then
   ``X2 = rsh(X_I^2 + X_Q^2, 8)``.
6. For each antenna, ``Rc_a = (rsh(c_I · Q_a, 10), rsh(c_Q · Q_a, 10))`` and
   ``E_a = conj(X)·W_a - X2 · Rc_a``, so
   ``E_I = X_I·W_I + X_Q·W_Q - X2·Rc_I`` and
   ``E_Q = X_I·W_Q - X_Q·W_I - X2·Rc_Q``. Here ``c`` is the correction that
   step 1 used. With the step exponent ``m = min(MU, 8)``, the update is
   ``c = sat(c_last + rsh(E_a · 2^(8 - m), 14), 12)`` for I and Q, and then
   ``K = usat(rsh(c_I^2 + c_Q^2, 10), 12)`` of the new ``c``. ``c_last`` is
   the correction as the previous carrier left it, so no update is lost
   (delayed LMS): in a continuous stream step 1 of carrier ``k`` uses the
   correction left by carrier ``k - 3``, and the update adds to the one left
   by carrier ``k - 1``.

A carrier updates the corrections only when it is a data carrier of full
weight. Warm-up carriers set every ``c`` to ``(1024, 0)`` and ``K`` to 1024
in their update slot. Pilot carriers and carriers of zero weight leave them
as they are.

The core-layer cell is ``(sat(z_I, 10), sat(z_Q, 10))`` with weight
``usat(rsh(P, 4 + CL_SHIFT), 8)``.

2.8 Canceller
-------------

The canceller repeats steps 1 to 4 with the corrections ``c'`` and ``K'``
that the carrier itself left, which are those of the previous carrier when
it made no update, and ``(1024, 0)`` and 1024 in a warm-up. This gives ``S'``, ``P'`` and ``z'``. The
residual is ``D = z' - rsh(X · CANCEL_GAIN, 7)``, and the enhanced-layer cell
is ``sat(rsh(D · EL_GAIN, 6), 10)`` with weight
``usat(rsh(P', 4 + EL_SHIFT), 8)``.

2.9 Zero weight
---------------

A carrier given zero weight by the rules of this section leaves with zero I,
Q and weight on both outputs. A weight that the formulas of sections 2.7 and
2.8 round to 0 leaves I and Q as computed. Every
data carrier of a warm-up symbol has zero weight, and so has every data
carrier from carrier ``kz`` on in a symbol with an input error at carrier
``ke`` (section 2.11). A symbol with a phase mismatch has zero weight
throughout. The first carrier of zero weight is

* ``kz = 0`` for a symbol cut by an early symbol start with ``ke`` below 64,
* ``kz = max(0, Dx · (ceil(ke / Dx) - 3))`` after a missing cell, and after
  an early symbol start with ``ke`` of 64 or more.

The limit of 64 carriers is the look-ahead depth of 256 cycles. After an
early start, the new symbol's pilot rewrites column 0 no earlier than
``4·ke + a`` cycles after the cut symbol's own write of it, where ``a`` is
the number of cells of carrier ``ke`` that arrived. The cut symbol's window
read of column 0 leaves the tile of antenna ``b`` ``251 + b`` cycles after
that own write, so it can fall behind the rewrite only while ``4·ke + a`` is
at most 254. Column ``c`` is read at carrier ``c`` when ``c <= A``, and at
carrier ``(c - A)·Dx`` otherwise, and rewritten at carrier ``c·Dx`` of the
new symbol, so every other column has a wider margin, for every
``INTERP_TAPS``. From ``ke`` = 64 on, every window read used by a carrier of
weight therefore precedes the next symbol's write of its column. Below it,
all cells of the cut symbol, at most 255, are still in the look-ahead buffer
when the start is seen, and all of them are given zero weight. A missing
cell keeps the symbol's length, so the next symbol cannot start early
enough to meet this case.

2.10 Warm-up and pilot phase
----------------------------

A warm-up lasts ``Dy`` symbols. It starts at the first symbol after a core
reset, after an applied configuration that changes ``Dx``, ``Dy`` or ``NOC``
against the set it replaces (from the symbol that takes it), after a symbol
with an input error and after a symbol with a phase mismatch. Both kinds of
input error in section 2.11 count, so a symbol cut short by an early symbol
start is followed by a warm-up in the same way as one with a missing cell.
The warm-up rewrites every column before a cell regains weight, so no column
keeps a word whose age the pilot phase no longer gives.

A copy that changes them starts the warm-up even when a later copy before
the next symbol restores them.

The pilot phase ``p`` of a symbol is one more, modulo ``Dy``, than that of
the symbol before. In the first symbol after a core reset or a change of
``Dx``, ``Dy`` or ``NOC``, and in the symbol after a mismatch, the phase is
acquired instead. It becomes ``k1 / Dx``, where ``k1`` is the first carrier
of type 1 in that symbol, provided that ``k1`` is a multiple of ``Dx`` below
``Dx · Dy``, and no mismatch is flagged. Otherwise the acquisition fails,
which is a phase mismatch. An acquiring symbol that ends at an input error
before its phase is found is a mismatch as well. In any other symbol the first
scattered pilot must be carrier ``Dx · p``. A scattered pilot before that
carrier, or a carrier ``Dx · p`` of another type, is a phase mismatch. It
sets the sticky status bit, gives the symbol zero weight and acquires the
phase again in the next symbol.

2.11 Input errors
-----------------

A missing cell inside a symbol, or a symbol start before the symbol's last
cell, is an input error at the carrier ``ke`` of the first cell that did not
arrive. It sets the sticky status bit. After a missing cell, the block drops
every input cell until the symbol's planned end and stands in zero cells of
zero weight for them, so the symbol keeps its length. Every carrier from the
first missing cell to the planned end counts as a data carrier, except that
the carrier of the first missing cell keeps its type if its antenna 0 cell
arrived. After an early symbol start, the cut symbol ends there, an
incomplete carrier gives no output, and the new symbol starts normally. In
both cases no pilot from carrier ``ke`` on updates the grid. Cells outside a
symbol are dropped without an error.

2.12 Loop timing
----------------

The corrections that carrier ``m`` uses are those left by every carrier
``n`` (of any symbol) with ``T_m >= T_n + 12``, where ``T`` is the cycle in
which a carrier's antenna 0 cell is taken at the FFT port. In a continuous
stream, carrier ``k`` therefore sees the updates of carriers up to ``k - 3``
and never those of ``k - 2`` or ``k - 1``. Across a gap between symbols, the
same rule decides by the cycle count.

3 Configuration
===============

The configuration registers sit in the ring node, in the ``ring_clk``
domain. An apply copies them into the core's front shadow set at the next
symbol start, or at once when no symbol is in progress. Each cell carries a
generation bit through the look-ahead buffer. The bit changes at the first
symbol start after one or more copies, and each unit behind the buffer
takes the new set when the first cell of the new generation reaches it.
Every cell is therefore processed under one configuration, and the symbol
after several copies takes the last of them. The register map is in the
interface specification.

4 Memories
==========

The nine SRAMs are the kit's macros, each behind a wrapper. Their views are
typical only, so every figure that depends on them is an estimate.

==============  ======================================  =====  =====================
Use             Macro                                   Count  Wrapper
==============  ======================================  =====  =====================
Channel grid    ``sky130_sram_2kbyte_1rw1r_32x512_8``   8      ``sram_512x32``
Look-ahead      ``sky130_sram_1kbyte_1rw1r_32x256_8``   1      ``sram_256x32``
==============  ======================================  =====  =====================

Each antenna's pair holds 1,024 columns. A spacing of 8 needs 865 columns of
an 8K symbol, so the pair is large enough. The grid uses port 0 only, and
each tile issues at most one request per cycle. Its four slots are counted
from its own cells, as listed below.

=====  ==========================================================
Slot   Use
=====  ==========================================================
1      the cycle in which the tile's cell arrives, window read
2      pilot write
3      pilot read
0      free
=====  ==========================================================

A new cell restarts the count at slot 1, and a pilot access is issued only
in its slot and in a cycle without a cell. A gap of any length between
symbols, or a cut carrier, can therefore delay a pilot access by a few
cycles but never puts two requests on one port. A pilot waits for its read
slot in a holding register, and the word under update is kept beside it, so
two pilots of one antenna can follow each other at the four-cycle carrier
spacing, as the last pilot of a symbol and the edge pilot of the next one
do.

The look-ahead buffer is a circular delay line of 256 cycles. Every cycle it
writes one cell word on port 0 and reads on port 1 the word written 255
cycles before. The depth covers three columns at a spacing of 16 (192
cycles) plus the tracker's and tile's latency, so a window read always finds
this symbol's pilots written. Each word holds the cell's valid, start, type,
generation and weight bits, and reads are masked until the line has been
filled once since reset.

Every SRAM read returns after the falling edge, half a cycle after its
address. The read data is captured in a register in the tile beside the
SRAM, with at most a two-input multiplexer ahead of it, and travels to the
hub in the next cycle through a transport register with no logic.

5 Correction loop
=================

5.1 Stages
----------

Antenna ``a`` of carrier ``k`` reaches the loop in cycle ``4k + a``, at the
same distance from the FFT port for every cell. The new correction of that
antenna must be ready for carrier ``k + 3``, whose antenna ``a`` arrives in
cycle ``4k + 12 + a``. The pre-combiner forms ``W`` and ``Q`` ahead of the
loop, so the loop carries only ``c`` and ``K``. The stages below are given
with the cycle in which each serves each antenna, counted from antenna 0 of
carrier ``k`` (cycle ``4k`` is 0). The steps are those of section 2.7.

=====================  ===========================  ======  ======  ======  ======
Stage                  Work                         Ant. 0  Ant. 1  Ant. 2  Ant. 3
=====================  ===========================  ======  ======  ======  ======
L1 combine             ``A_a`` and ``B_a``, step 1  0       1       2       3
L2 accumulate          ``S`` and ``P``, step 2      1       2       3       4
L3 reciprocal          ``n``, table, ``R``,         5, 6    5, 6    5, 6    5, 6
                       ``Sn``, steps 3 and 4
L4 scale               ``z``, step 4                7       7       7       7
L5 slice               decision, ``X`` and ``X2``,  8, 9    8, 9    8, 9    8, 9
                       step 5
L6 error               ``E_a``, step 6              10      11      12      13
L6 update              ``c_a``, then ``K_a``,       11      12      13      14
                       step 6
Read by carrier k + 2  L1 of that carrier           8       9       10      11
Read by carrier k + 3  L1 of that carrier           12      13      14      15
=====================  ===========================  ======  ======  ======  ======

L1, L2 and both halves of L6 serve one antenna per cycle and are busy in
every cycle of a continuous stream. In cycle 14, for example, L6 finishes
the update of antenna 3 of carrier ``k`` and forms the error of antenna 0 of
carrier ``k + 1``. L3 to L5 work once per carrier, but each is a
single-cycle path because its result is used in the next cycle. No
multicycle exception applies inside the loop.

5.2 Lag
-------

The update of antenna ``a`` is written at the end of cycle ``11 + a``.
Carrier ``k + 2`` reads that antenna's correction in cycle ``8 + a``, before
the write, and carrier ``k + 3`` reads it in cycle ``12 + a``, the first
cycle after the write. Each carrier therefore uses the updates of carriers
up to ``k - 3`` and none of ``k - 2`` or ``k - 1``, for all four antennas,
which is the rule of section 2.12. The loop has no spare cycle. A stage
added between L1 and the write would move the write past cycle ``11 + a``
and change the lag, which the reference model does not allow. A stage that
is saved becomes a register after the write, so the lag stays at three
carriers.

The canceller uses the corrections that the carrier itself left, which are
in the correction registers from cycle ``12 + a``. Its latency does not
enter the loop.

5.3 Stage contents
------------------

The registers at the end of each stage are listed below.

=============  =======  ======================================================
Stage          Cycle    Registers at the end of the cycle
=============  =======  ======================================================
L1             ``a``    ``A_a`` and ``B_a``. ``W_a`` and ``Q_a`` also enter
                        a delay line that brings them to L6 in cycle
                        ``10 + a``.
L2             1 to 4   running sums ``S`` and ``P``, started afresh with
                        antenna 0
L3             5        ``n``, the table words ``T0[i]`` and ``T1[i]``,
                        ``f`` and ``Sn``
L3             6        ``R`` and ``Sn``
L4             7        ``z``, and the core-layer cell with its weight for
                        the core-layer output
L5             8        the chosen point
L5             9        ``X`` and ``X2``
L6             10 + a   ``E_a``
L6             11 + a   ``c_a`` and ``K_a``, the correction registers that L1
                        reads
=============  =======  ======================================================

A warm-up carrier writes the reset values in the L6 update slot, and
carriers that do not update leave the correction registers unchanged
(section 2.7).

5.4 Stage timing budget
-----------------------

Each stage must fit one period at the slow corner with scan flops, clock
gating, 5% OCV and the setup uncertainty. The budget of one stage is derived
below. The flop figures are planned values from the ss Liberty tables of
``sky130_fd_sc_hd__sdfxtp_1`` at 0.22 ns clock slew and 13 fF, and the
timing reports will replace them.

==========================================================  =======
Item                                                        ns
==========================================================  =======
Period at ss                                                12.66
Setup uncertainty, subtracted                               0.38
Clock-to-output of the launching scan flop with 5%,         0.85
subtracted
Setup at the capturing scan flop, subtracted                0.50
Left for logic and wire, derated                            10.93
Left for logic and wire at ss delays, after 5% OCV          10.41
==========================================================  =======

The setup figure includes the scan multiplexer, which adds about 0.18 ns to
the 0.32 ns of a plain flop. Skew between the launching and capturing
registers of a stage is not in the table. The loop sits on one branch of
the tree in the hub, and its local skew is taken from the clock-tree figures
once the tree is built. A register behind a clock gate takes its enable at
the gate, which sees the clock earlier by the gate's delay and the branch
below it, so a gated enable path loses that delay from the figure above.
The design review, section 3, puts the single-cycle arithmetic of L3 and
L6 near this limit.

6 Configuration crossing
========================

6.1 Handshake
-------------

The configuration registers are held in the ring node on ``ring_clk``, and
the core works on shadow copies on ``clk``. Their port behaviour is given
in the interface specification, sections 4.3 and 5.1. The crossing is built
from two toggles and held data.

* The ring side holds the request toggle. A taken write to ``APPLY`` inverts
  it, and ``APPLY_PENDING`` is 1 while it differs from the synchronized
  acknowledge toggle. ``APPLY`` is taken only while the core's ready flag,
  brought to the ring through a reset synchronizer, is set.
* The core synchronizes the request through a two-stage synchronizer. When
  the synchronized request differs from the core's acknowledge toggle, an
  apply is pending in the core. The core copies the registers into the front
  shadow set at the next symbol start, or at once when no symbol is in
  progress, and then inverts the acknowledge toggle.
* The acknowledge returns to the ring through a two-stage synchronizer.

The 123 bits of the configuration type (``cfg_t``) cross with no
synchronizer. Writes are refused while an apply is pending, so the bits are
stable from the request toggle until the acknowledge returns. The last
write before an apply is taken at least one frame, four ``ring_clk``
cycles, before the request toggles, and the crossing's bound of one core
period (section 8.4) makes the bits settle well within that time.

The signals that cross between the two clocks are listed below.

==============================  =============  ==============================
Signal                          Direction      Scheme
==============================  =============  ==============================
Configuration, ``cfg_t``        ring to core   held data
Apply request toggle            ring to core   two-stage synchronizer
Apply acknowledge toggle        core to ring   two-stage synchronizer
Status bits 0 to 2 and 5        core to ring   two-stage synchronizer each
Ring ready flag                 ring to core   reset synchronizer
Core ready flag                 core to ring   reset synchronizer
==============================  =============  ==============================

6.2 Shadow sets and generation
------------------------------

The front shadow set serves the units that see a cell before the look-ahead
buffer, which are the input stage, the pilot tracker and the tiles' pilot
updates. The generation bit is inverted at the first symbol start after one
or more copies into the front set. Each valid cell carries the bit through
the look-ahead buffer, and a word without a valid cell leaves the buffer
with the bit at 0.

Each unit behind the buffer keeps a back set and the generation it was
loaded for. These units are the tiles' window reads and interpolators, the
pre-combiners, the correction loop, the canceller and the cell outputs.
When a valid cell of the other generation reaches a unit, the unit loads
its back set from the front set and takes that generation. The tiles pass
on the bit of the last valid cell, so a word without a valid cell never
changes a unit's generation. Every cell is therefore processed under the
set that was in force when it entered the block.

A unit behind the buffer takes the front set as it stands when the change
reaches it, so the scheme holds while two changes of the bit are further
apart than the latency from the FFT port to the last output register. A
full symbol is at least 1,540 cycles long (``NOC`` = 385), which that
latency must stay below. Copies made while no symbol is in progress give
one change at the next symbol start, however many there are. The bit is not
inverted at each copy, because two copies in one gap would then restore it,
and the units behind the buffer would keep the set from before both.

Two changes come closer only when a symbol is cut by an early symbol start
(section 2.11) while a second apply is pending. The valid cells of the cut
symbol are then processed behind the buffer under the newer set. The
outcome for these cells is not given in sections 2 and 3.

6.3 Resets
----------

The outcome of each reset is given in the interface specification, section
5.1. The crossing meets it as follows.

Each ready flag reaches the other side through a reset synchronizer of the
receiving clock. Its first stage is cleared asynchronously by the flag, and
its second stage takes the cleared first stage at the next edge, so the
assertion is clocked as well as the release. Every user on the receiving
side reads that second stage alone and sees the flag change at one edge. The
second stage can go metastable at that edge, so the flag reaches its users at
the first rising edge after the reset is asserted, or at the second when the
flop resolves late. The release takes two edges.

* A ring reset clears the ring ready flag and the request toggle at once.
  The flag stops the core's copies from the second ``clk`` edge after the
  assertion (the third when its flop resolves late). The cleared request
  toggle passes three ``clk`` stages and reaches the copy decision at the
  fourth edge at the earliest, so the flag is at least two edges ahead of
  it. An apply that is pending at the reset is therefore still copied when
  the core is idle, or a symbol starts, at the first ``clk`` edge after the
  assertion (at one of the first two when the flop resolves late). It is
  then acknowledged as usual, and the ring, which loads its request toggle
  from the acknowledge on release, sees no apply pending. At any later edge
  it is cancelled without a copy. Either way ``APPLY_PENDING`` and
  ``APPLY_FAILED`` read 0 after the reset.
* The configuration registers keep their values through the reset and take
  their defaults at the second ``ring_clk`` edge after the release. That
  edge is at least the fourth after the assertion, more than 120 ns after
  it, and the core makes its last copy within two ``clk`` periods (25.3 ns)
  of the assertion, so it never takes a half-cleared set.
* On the release of the ring reset, the request toggle is loaded from the
  synchronized acknowledge toggle, so no request appears. The ready flag is
  set two ``ring_clk`` edges after the last load, so the core sees the
  loaded request before it sees the ring ready.
* A core reset clears the core ready flag and the acknowledge toggle at once.
  The ring's second stage takes the cleared flag at the first ``ring_clk``
  edge after the assertion (the second when it resolves late). The cleared
  acknowledge toggle passes the two stages of its synchronizer and reaches
  the ring's logic at the second edge (the third when its first stage
  resolves late). The flag therefore arrives one edge ahead of the toggle,
  or at the same edge when the flag's clear falls in the setup window of the
  first edge, and no decision of the ring sees the cleared toggle while the
  flag is still set. While the flag is low, ``CORE_RESET`` reads 1, the ring
  refuses ``APPLY``, and an apply that was taken and not yet acknowledged is
  cancelled. Both set ``APPLY_FAILED``. An ``APPLY`` whose byte 1 is taken at
  the first ``ring_clk`` edge after the assertion is refused, or, when the
  flop resolves late, acknowledged on the ring and then cancelled in the
  same way.
* On the release of the core reset, the acknowledge toggle is loaded from
  the synchronized request toggle, so no apply appears. The ready flag is
  set at the ``clk`` edge after the last load, and the ring takes ``APPLY``
  again once it sees the flag. The shadow sets are cleared and
  ``CONFIG_VALID`` is 0 until the next copy.

The window that remains is one edge of the receiving clock after each reset
is asserted, two when the flag's flop resolves late. Inside it the outcome
is one of the two given above, and every user of the flag takes the same
one.

The synchronizer that brings the other side's toggle must hold a current
value when the load is taken. It is therefore not cleared by the receiving
side's reset, or the load is delayed until it has refilled after the
release. A synchronizer cleared to 0 against a toggle of 1 would otherwise
produce the phantom apply or acknowledge that the reset rules exclude.

7 Floorplan
===========

7.1 Outline and regions
-----------------------

The outline is an L around the FFT, which occupies the north-east notch of
the L's bounding box. Coordinates are given from the south-west corner of
that box. The hub takes the south-west corner, where the four antennas meet.
The north arm carries antennas 0 and 1 and the east arm antennas 2 and 3.
An antenna's two grid SRAMs face each other across a channel that holds the
antenna's tile. The tile takes ``Y`` from the hub and the pilot estimates
from the tracker, and returns ``W`` and ``Q`` to the hub, all through
transport registers. The planned regions are listed below.

=============  ==============  ===============================================
Region         Size, um        Contents
=============  ==============  ===============================================
Hub            800 x 980       look-ahead SRAM upright at the west edge,
                               correction loop, canceller, cell outputs, ring
                               node, configuration crossing
North arm      800 x 1,890     one column of four grid SRAMs against the west
                               edge, antenna 0 next to the hub, each pair
                               facing a channel 100 um tall, and a strip along
                               the notch with the input stage and pilot
                               tracker at its foot
East arm       1,410 x 980     antenna 2 next to the hub and antenna 3 beyond
                               it, each pair stacked about one channel, the two
                               channels in line with the hub
Notch          1,410 x 1,890   the FFT, outside the block
=============  ==============  ===============================================

The hub spans x from 0 to 800 um and y from 0 to 980 um, the north arm lies
above it and the east arm to its east. The bounding box is 2.21 x 2.87 mm.
A grid SRAM is 683.1 um wide, so the north arm leaves a strip of about
117 um along the notch. Two SRAMs stacked are 833.08 um tall, so the east
arm leaves a channel of about 147 um. The north arm's column with its two
channels is 1,866.16 um tall, 23.84 um less than the arm, and the east arm's
two pairs are 1,366.2 um wide, 43.8 um less than the arm.

No grid SRAM is turned, because the macro's met4 supply pins run north to
south and must be crossed by the met5 straps. Every macro is upright or
mirrored. The look-ahead SRAM sits in the hub's south-west corner, clear of
both ways into the hub, which are the foot of the strip and the mouth of the
east channel.

The die is drawn as the L polygon. Where a tool cannot take the polygon, the
die is the bounding box with the notch blocked on every layer.

7.2 Area and utilization
------------------------

The macro footprints follow from the kit's LEF sizes.

======================================  ===============  =======  =====  =========
Macro                                   Size, um         mm2      Count  Total, mm2
======================================  ===============  =======  =====  =========
``sky130_sram_2kbyte_1rw1r_32x512_8``   683.1 x 416.54   0.2845   8      2.2763
``sky130_sram_1kbyte_1rw1r_32x256_8``   479.78 x 397.5   0.1907   1      0.1907
Total                                                             9      2.4670
======================================  ===============  =======  =====  =========

The standard cells are estimated at 0.45 to 0.50 mm2, which is 36,500 cells
at 12.3 to 13.7 um2 each. Utilization is the standard-cell area over the
L-shaped core less the macro footprints. It is measured for the whole block
and for the hub alone by ``scripts/check_floorplan``. The sign-off figure
of the same name also counts macros and taps, and is not this one.

The table below derives the L from the macros up. Every row keeps the
arrangement of section 7.1.

=====================================  ===========  =========  ============
L                                      Area, mm2    Free, mm2  Cells fill
=====================================  ===========  =========  ============
Smallest L, macros alone               2.85         0.38       119 to 132%
Macros, strip 120 um, channels 100     3.63         1.16       39 to 43%
and 150 um, packed tight
Planned regions, 2.21 x 2.87 mm box    3.68         1.21       37 to 41%
Cells at 45%                           3.47 to      1.00 to    45%
                                       3.58         1.11
=====================================  ===========  =========  ============

The smallest L has a north arm one macro wide (683.1 um) and four tall
(1,666.16 um) and an east arm two wide (1,366.2 um) and two tall
(833.08 um). Its corner holds the look-ahead SRAM, but the 0.38 mm2 left
cannot hold the cells, so the strip and channels are needed. The planned L
is the box less the notch, 6.343 - 2.665 = 3.678 mm2.

The hub holds the loop, canceller, outputs, ring node, configuration
crossing, look-ahead buffer and wrappers, about 21,100 cells or 0.26 to
0.29 mm2. Its free area is 0.784 - 0.191 = 0.593 mm2, so the hub is planned
at 44 to 49%. The arms hold the other 15,400 cells in 0.617 mm2 at 31 to
34%.

The strip and channels are narrowed from the planned widths until the
synthesized cells fill 45% of the free core, which at the estimated cell
area gives an L of 3.47 to 3.58 mm2. The east channel must keep room for
the tracks and repeaters of section 7.4. The outline is recomputed from the
first synthesized area and fixed at RTL freeze.

7.3 Pins
--------

Pins follow the data flow. Their positions are listed below, and the
revision B position of the enhanced-layer bus is given in section 7.4.

======================  ====  =================================================
Interface               Pins  Position, revision A
======================  ====  =================================================
FFT cells               24    notch's west-facing edge (x = 800 um), lowest
                              100 um (y from 980 to 1,080 um), on the strip at
                              its foot
Core clock and reset    2     hub's west edge, above the look-ahead SRAM
Core-layer cells        30    hub's west edge, above the look-ahead SRAM
Register ring           20    hub's west edge, above the look-ahead SRAM
Test                    20    hub's west edge, above the look-ahead SRAM
Enhanced-layer cells    30    east end of the hub's south edge, beside the
                              mouth of the east channel
======================  ====  =================================================

The hub's west edge carries 72 pins over about 580 um, from the top of the
look-ahead SRAM (y = 397.5 um) to the foot of the north arm. Every pin lies
on its edge and off every macro.

7.4 Revision B provisions
-------------------------

Revision B moves the 30 enhanced-layer pins to the east edge below the
notch (x = 2,364.40 um), at the east end of the east channel, with no change
to the clock tree, the SRAMs, the outline or any other pin. Revision A is
laid out for that move.

* The enhanced-layer port registers sit at the hub's south-east corner,
  beside the mouth of the east channel. In revision A they drive the
  south-edge pins close by, and in revision B they stay on their clock
  leaves and drive the bus along the channel.
* The east channel keeps 40 free met3 tracks, 27.2 um at the 0.68 um pitch
  (y from 523.60 to 550.80 um), for the bus to reach the east edge about
  1.4 mm away. Revision B removes that blockage and places one pin on each
  of the middle 30 tracks, ``el_valid`` lowest and ``el_csi[7]`` highest.
* Repeaters for the bus go in the channel's free rows. The revision B script
  lets only the 60 bus nets (each port net and the net into its port
  buffer) be buffered, and only their cells be resized. Every other cell is
  locked while the new and resized ones are legalized. The limit is 2% of
  the placed instances, fill aside.
* The FFT input registers sit at the pins, so the tighter input budget of
  revision B (section 8.3) leaves no logic to move.

7.5 Outline at RTL freeze
-------------------------

The RTL was frozen at commit c06717f, after the first syntheses (section 1.1).
The outline is computed from the frozen synthesized cell area of
516,719 um2 (run synth-3), which at 45% needs 1,148,264 um2 of free core.
The L of the first placements has 1,217,979 um2 of free core, so the frozen
cells fill 42.4% of it. The east channel is narrowed by five steps of the
6.9 um SRAM grid (34.50 um), which keeps each SRAM's top edge 0.8 um above a
grid line, and the strip and the north channels are left as they are. Both
outlines are compared below, with lengths in um.

=============================  =====================  =====================
Dimension                      First placements       At RTL freeze
=============================  =====================  =====================
Die bounding box               2,234.22 x 2,904.04    2,234.22 x 2,869.54
Bounding-box area              6,488,264 um2          6,411,184 um2
Notch corner                   828.00, 1,020.34       828.00, 985.84
Hub                            803.16 x 982.26        803.16 x 947.76
East channel                   149.18                 114.68
North channels                 100.96                 100.96
Strip along the notch          120.06                 120.06
Free core                      1,217,979 um2          1,139,855 um2
Synthesized cells fill         42.4%                  45.3%
=============================  =====================  =====================

Scan replacement and electrical repair add about 19% to the cell area (to
614,187 um2 at the repaired placement of the frozen outline), so the placed
cells fill about 54% of its free core. The frozen outline has been laid out
through placement repair, and the clock tree and routing ran on the first L.

After the freeze, four RTL changes were made for faults found by review and
by lint, in the configuration crossing (commits 575f78a, 6d3403b and
2df93b7) and in the width of the core-layer value (bdc95e9). The design
then synthesizes to 83,330 cells and 519,966 um2 (run synth-4), 0.6% more
than at the freeze, which leaves the outline's derivation unchanged.

7.6 Outline for routing
-----------------------

The outline at RTL freeze could not be routed on met1 to met4. Its trial
global route overflowed on 63,654 edges, almost all of them vertical, in the
strip and at its foot. An outline with the strip widened to 250.24 um and
the east channel raised to 204.38 um routed, but its bounding box of
6,996,827 um2 exceeded the box at freeze. The outline is now redrawn inside
that box. The strip carries the tracks between the hub and the north arm,
so it is widened to 186 um, and the north channels are cut to the 59.56 um
that the SRAMs' data pins need. The adders are mapped to the kit's full and
half adders (section 1.1), which removes 41% of the cells and a quarter of
the wire. The west and north margins keep one whole routing cell beside the
port 1 pins of the SRAMs that face those edges. The outlines are compared
below, with lengths in um.

=============================  =====================  =====================
Dimension                      At RTL freeze          For routing
=============================  =====================  =====================
Die bounding box               2,234.22 x 2,869.54    2,286.36 x 2,807.36
Bounding-box area              6,411,184 um2          6,418,636 um2
Notch corner                   828.00, 985.84         887.04, 999.56
Hub                            803.16 x 947.76        869.10 x 989.24
Strip along the notch          120.06                 186.00
North channels                 100.96                 59.56
East channel                   114.68                 156.16
East gap                       40.02                  33.12
Core margins, west and north   12.42, 19.04           12.42, 12.06
Core margins, east and south   12.42, 19.04           5.52, 5.16
Free core                      1,139,855 um2          1,341,023 um2
Synthesized cells fill         45.3% (synth-4)        33.4% (synth-6)
=============================  =====================  =====================

The notch is 1,399.32 x 1,807.80 um, against 1,406.22 x 1,883.70 um at
freeze, so the FFT's area is 4.5% smaller. The full adders shrank the
synthesized cells by 14% inside a box of the same size, so they fill
33.4% of the free core rather than 45%, and 38.2% after scan and
placement repair (run R7). The four outlines tried inside
the box and their global routes are recorded in ``runs/outline_bbox.rst``.

The north SRAMs are mirrored about the y axis (``R180`` below each channel
and ``MY`` above it), so that their port 0 control pins face the strip, and
soft placement blockages keep the cells out of each north channel but its
east 120 um and its west 40 um. The west end holds the repair cells of the
SRAMs' port 1 pins on the die's west edge. Both keep each north tile at the
strip and the hub's cells out of the channels. During global placement a
partial blockage holds the strip's foot, from 150 um below the hub's top
edge to 250 um above it, to 65% of its sites, and is removed before
legalization.

8 Clocking and timing budgets
=============================

8.1 Clocks and modes
--------------------

The block has two clocks. ``ring_clk`` is asynchronous to ``clk``, and the
two are never timed together in functional mode.

============  ============  =========  ==========  ====================================
Clock         Pin           func, ns   shift, ns   Registers
============  ============  =========  ==========  ====================================
``clk``       ``clk``       12.66      40          cell pipeline, all SRAMs, shadow sets
``ring_clk``  ``ring_clk``  40         40          ring node, configuration and status
                                                   registers
============  ============  =========  ==========  ====================================

The two modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` = 1), in which the tester drives
both clocks at 25 MHz. Capture is not a signed-off mode. Setup and hold are
checked in both modes at ss (``ss_100C_1v60``) with maximum RC and at ff
(``ff_n40C_1v95``) with minimum RC. The uncertainty is 0.38 ns for setup
and 0.05 ns for hold. Cells and nets carry 5% OCV, and the SRAMs carry 10%
because their only views are typical.

8.2 Clock tree
--------------

Each clock enters at the hub's west edge. The ``clk`` trunk runs into the
hub, with one branch up the strip to the north arm's channels and one along
the east channel. The farthest sinks, at the top of the north arm, are
about 2.9 mm of route from the pin, because the tree must pass the SRAM
column by the strip. ``ring_clk`` serves the ring node in the hub alone.

The ``clk`` tree is built from the placement by the flow's own script.
Registers are grouped into leaves of at most 24 on ``clkbuf_16``, and each
clock gate is copied for at most eight registers within 50 um, so that no
clock pin sees over 150 ps of slew at tt. Leaves, gate copies and one driver
for each SRAM clock pin hang on ``clkinv_8`` branches and ``clkinv_16`` trunks
within each arm. Each arm's head is driven from the pin by a chain of its own,
with a pair of inverters every 700 um, and delay buffers ahead of the early
branches balance the arms on placement estimates. Every register and clock gate of
the correction loop is clocked from hub leaves, wherever it is placed, so
that no loop path crosses two branches, and the delay buffers that every
branch of an arm needs are placed once ahead of that arm's head. Those
estimates miss the
detours that the tree's long nets take round the SRAMs, so a stage of its own
balances the tree again on a first global route, whose parasitics follow the
extracted arrivals (``flow/clock_balance.tcl``): it takes delay buffers out
of late chains and adds them ahead of early cells. An inverter tree is used because a ``clkbuf_16``
stage costs at least 0.18 ns at ss, and eight of them leave too little of the
3.5 ns. The ``ring_clk`` tree comes from the tree builder.

The limits below hold for each clock, over every register and SRAM clock
pin.

===========================================  ===============  ===========
Figure                                       Limit            Corners
===========================================  ===============  ===========
Insertion delay                              at most 3.5 ns   ss and ff
Skew                                         at most 0.6 ns   ss and ff
Port register arrival against the mean       within 0.3 ns    ss and ff
register arrival
===========================================  ===============  ===========

Port budgets count from the mean register arrival, so a port register far
from the mean takes its offset out of the port's budget. Revision B freezes
the tree, so the offsets of revision A are final. The tree within 0.6 ns of
skew could otherwise still put a port register 0.5 ns from the mean. The
project's clock-tree script measures all three figures after clock tree
synthesis and on the routed database.

8.3 Budgets
-----------

The budgets below hold at ss in functional mode. A port budget covers the
path between the pin and its register, the register's setup or
clock-to-output delay, its offset from the mean arrival and 5% OCV.

=============================================  =====================  ==========
Path                                           Derivation             Budget, ns
=============================================  =====================  ==========
FFT pin to first register, revision A          12.66 - 5.7 - 0.38     6.58
FFT pin to first register, revision B          12.66 - 6.9 - 0.38     5.38
Last register to core-layer pin                12.66 - 5.1 - 0.38     7.18
Last register to enhanced-layer pin, rev. A    12.66 - 5.1 - 0.38     7.18
Last register to enhanced-layer pin, rev. B    12.66 - 6.3 - 0.38     5.98
Ring pin to register, register to ring pin     40 - 16 - 0.38         23.62
SRAM read data to tile register                6.33 - 0.38 - 0.50,    about 5.3
                                               then derates
Tile to hub and hub to tile, up to about       12.66 - 0.38 - 0.85    10.93
2 mm, no logic                                 - 0.50
Each loop stage, logic at ss delays            section 5.4            10.41
Crossings between ``clk`` and ``ring_clk``     bound                  12.66
=============================================  =====================  ==========

The SRAM read returns after the falling edge, so its data has the second
half of the cycle, 6.33 ns. Less the uncertainty and the capturing scan
flop's setup, 5.45 ns remain. With 10% on the macro and 5% on the
multiplexer and wire, about 5.3 ns are left for the macro's read. The
typical view gives 0.38 to 0.53 ns for it and the kit's simulation model
3 ns, so this margin is an estimate.

The revision B enhanced-layer path holds the port register's offset, its
clock-to-output delay of about 0.8 ns and the 1.4 mm route along the east
channel with its repeaters (section 7.4).

The SRAM address and mask pins carry a slew limit of 0.04 ns in their views
that no cell meets. They are listed as macro pins with that reason and held
to the design's slew limit.

8.4 Crossings and asynchronous inputs
-------------------------------------

Every path between ``clk`` and ``ring_clk`` carries a ``set_max_delay`` of
12.66 ns that ignores clock latency, with hold cut, in both directions. The
crossings are those of section 6.1. The reset pins are asynchronous inputs
and carry the same bound. No other exception crosses the clocks.

9 Power
=======

9.1 Grid
--------

The block has one supply net and one ground net, ``VDD`` and ``VSS``. They
feed the cells' ``VPWR``, ``VPB``, ``VGND`` and ``VNB`` pins and the SRAMs'
``vccd1`` and ``vssd1`` rings. The grid is built from three layers, and
signals use met1 to met4 only.

=======  ==========  ========================================================
Layer    Direction   Use
=======  ==========  ========================================================
met1     horizontal  standard-cell rails, one per 2.72 um row
met4     vertical    straps over the standard-cell areas, tied to the rails
met5     horizontal  straps over the whole L, lined up with the chip grid, and
                     the block's supply pins
=======  ==========  ========================================================

The SRAM supply rings have their vertical sides on met4. The met5 straps
cross those sides and connect to them, which is why no grid SRAM is turned
(section 7.1). The strap widths and pitches are set in the grid script, and
the met5 pitch and offset follow the chip grid.

9.2 Static IR drop
------------------

The static drop on each of ``VDD`` and ``VSS`` must stay within 3% of the
supply, which is 54 mV at the typical corner (1.80 V). It is computed with
5 mW added for each active SRAM, 45 mW or 25 mA for all nine, and the
cells' power from the workload run's activity. The drop is measured from the
block's met5 pins, so the chip grid's drop up to those pins adds to it. The
SRAM power is an assumption on typical-only views, so the drop figure is an
estimate.

10 Test
=======

Scan is full, with mux-D scan flops, and nine chains keep the two clocks
apart. The chains are listed below.

=======  =====================================  ============  ==========================
Chain    Ports                                  Clock         Flops
=======  =====================================  ============  ==========================
0 to 7   ``scan_in[7:0]``, ``scan_out[7:0]``    ``clk``       every ``clk`` flop, split
                                                              by location
8        ``scan_in[8]``, ``scan_out[8]``        ``ring_clk``  every ``ring_clk`` flop
=======  =====================================  ============  ==========================

The scan ports stand in the RTL with ``scan_out`` tied low, and the chains
are stitched by location after placement. Register groups with a common
enable are gated by the kit's ``sdlclkp`` through the ``clock_gate``
wrapper, with its test enable on ``scan_en``, so every gate is open while
shifting. ``test_mode`` bypasses both reset synchronizers. No chain ends on
the first stage of a synchronizer.

The two modes are those of section 8.1. Shift runs both clocks at 25 MHz.

11 Verification
===============

11.1 Model and testbench
------------------------

The reference model implements sections 2 and 3 bit for bit and is
cycle-exact on the loop lag of section 2.12. A scenario generator built on
it writes each case of the testbench into ``tests/cases/``, with the input
words and the expected cells and ring bytes. The self-checking testbench
drives the ports from a case and compares both cell outputs, their weights
and the forwarded ring bytes with the expected files. Each run takes one
case, and the cases are listed below.

====================  ========================================================
Case                  Covers
====================  ========================================================
``workload``          sustained 8K symbols at one antenna cell per cycle, the
                      cell rate figure and the activity for power
``pattern_8_4``       ``Dx`` = 8 and ``Dy`` = 4 from power-up, with warm-up and
                      phase acquisition, then ``NOC`` = 385 with every gap of
                      0 to 12 cycles between symbols, and a symbol cut by an
                      early start followed by its warm-up
``pattern_16_2``      ``Dx`` = 16 and ``Dy`` = 2, the deepest look-ahead
                      window, with band-edge clamping, and three loud cells
                      in a fade whose core-layer value exceeds 1,023, so
                      the output saturates
``pattern_change``    a change of ``Dx`` and ``Dy`` between symbols and the
                      warm-up that follows
``config_change``     QPSK to 16-point and a new injection level between two
                      symbols, with every cell of both compared, then two
                      applies in one idle gap, and two more within 256 cycles
                      of a core reset release
``core_reset_one``    a core reset alone in mid-traffic after one apply
``core_reset_two``    a core reset alone in mid-traffic after two applies
``ring_reset_one``    a ring reset alone in mid-traffic after one apply
``ring_reset_two``    a ring reset alone in mid-traffic after two applies
``first_cycle``       a cell in the first cycle the FFT port takes after
                      ``rst_n``, a ring frame in the first cycle after
                      ``ring_rst_n``, and an APPLY at each ring edge of a
                      core release in which it may be taken or refused
``input_error``       a missing cell and an early symbol start, the zero
                      weight, the sticky bit and the warm-up after it
``ring_access``       reads, writes, frames for other nodes, cut frames, and
                      writes refused while an apply is pending
====================  ========================================================

The workload run prints ``FIGURE cell_rate_pct N``. N is the percentage of
one antenna cell per cycle that the block sustained over whole 8K symbols,
counted only for symbols whose every data cell reached both outputs with
the model's values. The limit is 100.

The bench, gate simulation and mutant runs model the SRAMs with the
project's own cycle models in ``tb/models``. Like the kit's models, they
take a request on the rising edge and present read data, or X after a cycle
without a read, from the falling edge, but without the kit's 3 ns and 1 ns
delays, which took about 40% of the bench's run time. The four-state and
scan simulations use the kit's models.

11.2 Own scripts
----------------

The project's own scripts cover what the sign-off command does not measure.
Each is shown to fail once on a bad input, and the run records say how.

===================================  =========================================
Script                               Checks
===================================  =========================================
``scripts/check_floorplan``          utilization of the block and of the hub,
                                     keep-outs, pin edges and pins off macros,
                                     macro orientation, scan chains, routing
                                     layers
Four-state simulation (Icarus)       no control output unknown after reset
Clock-tree figures                   insertion delay, skew and port register
                                     offsets of section 8.2, at ss and ff
Scan shift simulation                a pattern through every chain
===================================  =========================================

11.3 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/``
with the locked limits. It runs the testbench on the RTL and the netlists,
with gate simulation from random and all-ones starts, coverage and mutants,
and then equivalence, crossings, timing in both modes at ss and ff, the
layout, the grid, IR drop and the DRC and LVS decks. Continuous integration
runs ``signoff run --only lock,design,bench``, ``signoff run --early`` on
the placed database and the floorplan script. ``make signoff`` rebuilds both
revisions from a clean checkout and runs the command and the scripts above.
Revision B has its own configuration with the same limits and a
``[frozen]`` table against revision A. Its tighter port budgets stand in
its SDC, from which the ``slack`` check times them. The locked limits' port
entries bind first, so the ``sdc`` check holds revision B's SDC to revision
A's budgets only. Every figure that passes through an SRAM's
timing or power rests on the typical-only views and is an estimate.
