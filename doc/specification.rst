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
``ring_clk``. It holds about 37,000 standard cells and nine SRAM macros. No
partition is hardened, so flat timing is the sign-off timing.

The ports, registers, ring frames and reset behaviour that verification needs
are given in the interface specification. This document gives the processing,
the number formats, the memories, the correction loop, the floorplan and the
clocking.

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

The reference sign of carrier ``k`` comes from an 11-bit register ``s``
that is set to all ones at carrier 0 of every symbol and advances once per
carrier: ``r_k = s[10]`` and then ``s = {s[9:0], s[10] ^ s[1]}``. The
reference value is ``p_k = 1 - 2·r_k``.

A cell of antenna ``a`` at carrier ``k`` updates the grid when its type is
scattered pilot (1) or edge pilot (3) and ``k`` is a multiple of ``Dx``. Its
column is ``j = k / Dx``, and its estimate is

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
   ``E_Q = X_I·W_Q - X_Q·W_I - X2·Rc_Q``. With the step exponent
   ``m = min(MU, 8)``, the update is
   ``c = sat(c + rsh(E_a · 2^(8 - m), 14), 12)`` for I and Q, and then
   ``K = usat(rsh(c_I^2 + c_Q^2, 10), 12)`` of the new ``c``.

A carrier updates the corrections only when it is a data carrier of full
weight. Warm-up carriers set every ``c`` to ``(1024, 0)`` and ``K`` to 1024
in their update slot. Pilot carriers and carriers of zero weight leave them
as they are.

The core-layer cell is ``(sat(z_I, 10), sat(z_Q, 10))`` with weight
``usat(rsh(P, 4 + CL_SHIFT), 8)``.

2.8 Canceller
-------------

The canceller repeats steps 1 to 4 with the corrections ``c'`` and ``K'``
that the carrier itself left, which gives ``S'``, ``P'`` and ``z'``. The
residual is ``D = z' - rsh(X · CANCEL_GAIN, 7)``, and the enhanced-layer cell
is ``sat(rsh(D · EL_GAIN, 6), 10)`` with weight
``usat(rsh(P', 4 + EL_SHIFT), 8)``.

2.9 Zero weight
---------------

A cell of zero weight leaves with zero I, Q and weight on both outputs. Every
data carrier of a warm-up symbol has zero weight, and so has every data
carrier from carrier ``kz`` on in a symbol with an input error at carrier
``ke`` (section 2.11), where ``kz = max(0, Dx · (ceil(ke / Dx) - 3))``. A
symbol with a phase mismatch has zero weight throughout.

2.10 Warm-up and pilot phase
----------------------------

A warm-up lasts ``Dy`` symbols. It starts at the first symbol after a core
reset, after an applied configuration that changes ``Dx`` or ``Dy`` (from
the symbol that takes it), after a symbol with an input error and after a
symbol with a phase mismatch.

The pilot phase ``p`` of a symbol is one more, modulo ``Dy``, than that of
the symbol before. In the first symbol after a core reset or a change of
``Dx`` or ``Dy``, and in the symbol after a mismatch, the phase is acquired
instead. It becomes ``k1 / Dx``, where ``k1`` is the first carrier of type 1
in that symbol, provided that ``k1`` is a multiple of ``Dx`` below
``Dx · Dy``, and no mismatch is flagged. In any other symbol the first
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
zero weight for them, so the symbol keeps its length. After an early symbol
start, the cut symbol ends there, an incomplete carrier gives no output, and
the new symbol starts normally. In both cases no pilot from carrier ``ke``
on updates the grid. Cells outside a symbol are dropped without an error.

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
generation bit through the look-ahead buffer, and each unit behind the
buffer takes the new set when the first cell of the new generation reaches
it. Every cell is therefore processed under one configuration. The register
map is in the interface specification.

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
an 8K symbol, so the pair is large enough. The grid uses port 0 only. Each
tile has a fixed schedule of four slots per carrier, for the pilot read, the
pilot write and the window read, so requests never meet on one port.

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
