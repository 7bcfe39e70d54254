.. ----------------------------------------------------------------------------
.. interface.rst    Okehampton-CHE ports, registers and reset behaviour
.. ----------------------------------------------------------------------------

========================================
Okehampton-CHE interface specification
========================================

1 Overview
==========

Okehampton-CHE takes FFT cells on ``clk``, is configured over the register
ring on ``ring_clk`` and delivers equalized core-layer and enhanced-layer
cells on ``clk``. Every data port is registered at the pin, and all outputs
change only after a rising edge of their clock or at once when their domain's
reset is asserted, which clears them. The processing is defined in the design
specification.

The top level has two parameters.

===============  =======  =============================================
Parameter        Default  Meaning
===============  =======  =============================================
``INTERP_TAPS``  4        taps of the frequency interpolator, 4 to 8
``NODE_ID``      8'h2C    ring node address
===============  =======  =============================================

2 Ports
=======

The ports are listed below by interface. Directions are seen from the block.

====================  ===  =====  ==========  =================================
Port                  Dir  Width  Clock       Function
====================  ===  =====  ==========  =================================
``clk``               in   1                  core clock, 79 MHz
``rst_n``             in   1      async       core reset, active low
``fft_valid``         in   1      ``clk``     input cell present
``fft_sym_start``     in   1      ``clk``     first cell of a symbol
``fft_type``          in   2      ``clk``     0 data, 1 scattered pilot,
                                              2 continual pilot, 3 edge pilot
``fft_i``, ``fft_q``  in   10     ``clk``     cell, two's complement
``cl_valid``          out  1      ``clk``     core-layer cell present
``cl_first``          out  1      ``clk``     first data carrier of a symbol
``cl_i``, ``cl_q``    out  10     ``clk``     equalized core-layer cell
``cl_csi``            out  8      ``clk``     channel-state weight
``el_valid``          out  1      ``clk``     enhanced-layer cell present
``el_first``          out  1      ``clk``     first data carrier of a symbol
``el_i``, ``el_q``    out  10     ``clk``     equalized enhanced-layer cell
``el_csi``            out  8      ``clk``     channel-state weight
``ring_clk``          in   1                  ring clock, 25 MHz
``ring_rst_n``        in   1      async       ring reset, active low
``ring_in_valid``     in   1      ring_clk    frame byte present
``ring_in_data``      in   8      ring_clk    frame byte
``ring_out_valid``    out  1      ring_clk    forwarded frame byte present
``ring_out_data``     out  8      ring_clk    forwarded frame byte
``test_mode``         in   1      static      1 in scan test
``scan_en``           in   1      static      1 while shifting
``scan_in``           in   9                  scan chain inputs
``scan_out``          out  9                  scan chain outputs
====================  ===  =====  ==========  =================================

3 Cell interfaces
=================

3.1 FFT input
-------------

A cell is taken at a rising edge of ``clk`` at which ``fft_valid`` is 1. A
symbol starts with a cell that has ``fft_sym_start`` set, which is antenna 0
of carrier 0, and holds ``4 · NOC`` cells on consecutive cycles, antenna 0
to 3 of carrier 0, then of carrier 1, and so on. A carrier that is both an
edge pilot and a scattered pilot is tagged 1. Gaps are allowed only between
symbols. Input errors are handled as the design specification, section
2.11, describes.

The port takes cells only while the core holds an applied configuration.
After a core reset, cells are dropped until the configuration has been
applied again.

3.2 Cell outputs
----------------

Each data carrier gives one cell on each output, in carrier order.
``cl_first`` and ``el_first`` mark the first data carrier of each symbol.
The two outputs are independent, and the enhanced layer leaves later than the
core layer. A carrier given zero weight by the design specification, section
2.9, leaves with zero I, Q and weight. A weight that the formulas of its
sections 2.7 and 2.8 round to 0 leaves I and Q as computed. The outputs are
never held off, so the receiver must take a cell in every cycle in which
valid is 1. Outside valid cycles the other output ports are 0.

4 Register ring
===============

4.1 Frames
----------

The ring carries frames of four bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` set. A frame starts with the first valid byte after a
cycle without one. A frame cut short by an idle cycle does nothing. Its
bytes up to the cut are forwarded as for a whole frame. Bytes after the
fourth, up to the next idle cycle, are forwarded unchanged and do nothing.

=====  ======  ===================================================
Byte   Bits    Content
=====  ======  ===================================================
0      7:0     node address
1      7       1 write, 0 read
1      6       acknowledge
1      5:0     register address
2      7:0     data, bits 15:8
3      7:0     data, bits 7:0
=====  ======  ===================================================

The node forwards every byte one ``ring_clk`` cycle later. A byte taken at
edge ``m`` is driven on ``ring_out_valid`` and ``ring_out_data`` from edge
``m + 1`` until edge ``m + 2``. In a frame whose address is
``NODE_ID`` it sets the acknowledge bit of byte 1 when it takes the access,
and for a read it replaces bytes 2 and 3 with the register's value. A write
takes effect with byte 3.

A read is taken for the addresses 0x00 to 0x0B. A write is taken for the
addresses 0x01 to 0x0A while no apply is pending, and a write to ``APPLY``
only while ``CORE_RESET`` is 0 as well. Every other access is forwarded
without an acknowledge and does nothing. An incoming acknowledge
bit is forwarded as it came when the node does not take the access.

4.2 Registers
-------------

The registers are 16 bits wide. Fields not listed read as 0 and are ignored
on a write. A ring reset returns every register to its default.

=======  ============  =======  ===============================================
Address  Name          Default  Fields
=======  ============  =======  ===============================================
0x00     ``ID``        0xC4E1   read only
0x01     ``CTRL``      0x0060   1:0 ``DX`` (0: 8, 1: 12, 2 and 3: 16),
                                2 ``DY`` (0: 2, 1: 4),
                                3 ``CONSTELLATION`` (0 QPSK, 1 16-point),
                                7:4 ``MU``, 10:8 ``CL_SHIFT``,
                                13:11 ``EL_SHIFT``
0x02     ``NOC``       6913     12:0 carriers per symbol
0x03     ``BOOST``     64       7:0 reciprocal pilot amplitude, 7 fraction bits
0x04     ``QPSK``      91       7:0 ``QL``, 7 fraction bits
0x05     ``NUC0``      0x5B5B   15:8 ``u_0``, 7:0 ``v_0``, 7 fraction bits
0x06     ``NUC1``      0x5B5B   the same for point 1
0x07     ``NUC2``      0x5B5B   the same for point 2
0x08     ``NUC3``      0x5B5B   the same for point 3
0x09     ``GAIN``      0x8040   15:8 ``CANCEL_GAIN`` (7 fraction bits),
                                7:0 ``EL_GAIN`` (6 fraction bits)
0x0A     ``APPLY``     0        a write takes an apply, reads as 0
0x0B     ``STATUS``    0        read only, see below
=======  ============  =======  ===============================================

``NOC`` must lie between 385 and 6913, and ``NOC - 1`` must be a multiple of
the spacing ``Dx``.

=====  ===================  ===================================================
Bit    Name                 Meaning
=====  ===================  ===================================================
0      ``INPUT_ERROR``      sticky, an input error since the last apply
1      ``PHASE_MISMATCH``   sticky, a phase mismatch since the last apply
2      ``WARM_UP``          the last symbol to start is a warm-up symbol (0
                            after a core reset until a symbol starts)
3      ``CORE_RESET``       the core is in reset or has not yet finished its
                            release, and ``APPLY`` is refused
4      ``APPLY_PENDING``    an apply has not yet been acknowledged
5      ``CONFIG_VALID``     the core holds an applied configuration
6      ``APPLY_FAILED``     sticky, a write to ``APPLY`` was refused because
                            ``CORE_RESET`` was 1, or a core reset cancelled a
                            taken apply
=====  ===================  ===================================================

Status bits 0 to 2 and 5 are taken from the core through two-stage
synchronizers, so they lag the core by up to three ``ring_clk`` cycles.
Bit 3 is set from the first ``ring_clk`` edge after a core reset is
asserted (the second at worst) and clears after the release as section 5.2
gives. Bits 0 and 1 are cleared in the core when it takes an apply. An
early symbol start that also takes a copy leaves ``INPUT_ERROR`` set. Bit 6
is held in the ring node. It is cleared by a taken write to ``APPLY`` and
by a ring reset.

4.3 Apply
---------

A taken write to ``APPLY`` toggles a request to the core and sets
``APPLY_PENDING``. The write is refused while an apply is pending or while
``CORE_RESET`` is 1. A refusal of the second kind, or a core reset before
the acknowledge returns, sets ``APPLY_FAILED``, and the configuration is not
copied. The host must then write ``APPLY`` again once ``CORE_RESET`` reads
0. The core copies the registers into its shadow set at the
next symbol start, or at once when no symbol is in progress, and returns an
acknowledge that clears ``APPLY_PENDING``. Writes are refused while an apply
is pending. When the core is idle, the copy is made, and the FFT port takes
cells, no later than the eighth rising edge of ``clk`` after the ``ring_clk``
edge that takes byte 3 of the ``APPLY`` frame, counting the first ``clk`` edge
after it as edge 1. An apply taken at least eight ``clk`` edges before a
symbol's start cell takes effect with that symbol. The acknowledge reaches
``APPLY_PENDING`` no later than four ``ring_clk`` edges after the copy.

5 Resets
========

5.1 Reset of each domain
------------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. ``test_mode`` bypasses both synchronizers.

A core reset alone flushes the pipeline, clears the shadow configuration and
the corrections, sets both sticky bits to 0 and starts a warm-up with the next
symbol. FFT cells are dropped until an apply taken after the release. The
ring keeps forwarding frames and taking register writes, and its registers
keep their values. ``APPLY`` is refused until ``CORE_RESET`` clears. An
apply that was taken and not yet acknowledged is cancelled, so
``APPLY_PENDING`` clears without a copy and ``APPLY_FAILED`` is set. An
``APPLY`` whose byte 1 is taken at the first ``ring_clk`` edge after the
core reset is asserted is refused, unless the flag's flop resolves late
(specification 6.3); it is then acknowledged and cancelled in the same way.

A ring reset alone returns the registers to their defaults and drops every
frame byte while it is asserted, with ``ring_out_valid`` at 0. The core keeps
running on its shadow configuration. A pending apply is cancelled without a
copy, unless the core copies it at the first ``clk`` edge after the ring
reset is asserted (at worst at the second), and ``APPLY_FAILED`` reads 0
after the reset.

Neither reset creates an apply or an acknowledge on the other side. On
release, each side loads its handshake toggle from the synchronized toggle
of the other side, and the core copies nothing while the ring is in reset
or has not finished its release.

5.2 First transfers after a reset
---------------------------------

The first rising edge at which each port takes a transfer after its reset
pin rises is given below. Edges are counted from the first rising edge of
the port's clock after the reset pin rises, which is edge 1.

==============  ==============  ==============================================
Port            First edge      Condition
==============  ==============  ==============================================
FFT input       section 4.3     the port leaves reset at edge 3 but takes
                                cells only after an apply taken after the
                                release
Ring input      3               byte 0 of a frame
``APPLY``       3 to 7          byte 1 of the frame, in ``ring_clk`` edges
                                after ``rst_n`` rises. Byte 1 at edge 2 or
                                earlier is refused, from edge 7 it is taken,
                                and in between either can happen.
                                ``CORE_RESET`` clears within the same edges.
Cell outputs    any             a cell is never lost or shortened by a
                                reset of the ring
==============  ==============  ==============================================

6 Meeting requests
==================

The outcomes below hold wherever two requests can meet on one address or
resource.

========================================  =====================================
Case                                      Outcome
========================================  =====================================
Pilot write and window read of one grid   They use fixed slots of their own, so
column                                    they never meet. The look-ahead depth
                                          puts every window read of a column
                                          after this symbol's write to it.
Look-ahead write and read                 Different ports and addresses in
                                          every cycle. The read sees the word
                                          written 255 cycles before.
Ring frame during an apply                Reads are taken. Writes, and a second
                                          apply, are refused without an
                                          acknowledge.
Ring frame during a ring reset            Dropped, not forwarded.
Ring frame during a core reset            Reads and register writes are taken.
                                          A write to ``APPLY`` is refused
                                          without an acknowledge and sets
                                          ``APPLY_FAILED``, except at the
                                          first edge when the flag's flop
                                          resolves late (section 5.1).
Core reset against a taken apply          The apply is cancelled without a
                                          copy and sets ``APPLY_FAILED``, even
                                          when the core had copied it, because
                                          the reset clears the shadow set.
Two or more applies between symbols       The next symbol is processed under
                                          the last of them in every unit.
Apply against a symbol start              An apply taken at least eight ``clk``
                                          edges before a symbol start takes
                                          effect with that symbol. Closer to
                                          it, the order is free, and the apply
                                          takes effect with that symbol or the
                                          next one. The pilots of every symbol
                                          must follow the ``Dx`` and ``Dy``
                                          under which it is processed. An
                                          apply that changes them must
                                          therefore be taken at least eight
                                          ``clk`` edges before the first
                                          symbol of the new pattern and after
                                          the last symbol of the old one has
                                          started.
Input error and phase mismatch in one     Both sticky bits are set, and the
symbol                                    symbol has zero weight throughout.
Input error and symbol start in one       The symbol start ends the symbol at
cycle                                     the error (design specification,
                                          section 2.11).
========================================  =====================================
