.. ----------------------------------------------------------------------------
.. integration.rst    Okehampton-CHE notes for chip integration
.. ----------------------------------------------------------------------------

==================================
Okehampton-CHE integration notes
==================================

1 Block
=======

Okehampton-CHE is the channel estimator and layered-division equalizer of
the four-antenna ATSC 3.0 demodulator. It takes the FFT's cells, gives
equalized core-layer and enhanced-layer cells with their channel-state
weights to the two demappers, and is configured over the register ring. It
is delivered as one hard block, ``okehampton_che``, in sky130hd, with about
49,000 standard cells and nine SRAM macros.

The block is an L around the FFT, which sits in the north-east notch. The
bounding box is 2,286.36 x 2,807.36 um (6,418,636 um2), inside the box of
the outline fixed at RTL freeze, and the notch is 1,399.32 x 1,807.80 um
from its corner at (887.04, 999.56) um (design specification, sections 7.1
and 7.6). Both revisions of the chip floorplan are
delivered. They differ in the enhanced-layer pins and two port budgets
(section 9), and each is signed off on its own. The README gives the state
of sign-off for each revision.

2 Hand-off views
================

The views of each revision are written from its final database by the
timer, one session for each mode and corner, and are then read back with the
kit alone by a plain OpenROAD session and by KLayout. The targets are listed
below. Each is run with ``BUILD=build/pnr``, and the read-back targets start
no stage, so a missing view fails them.

===========================  ========  ====================================  ================================
Target                       Revision  Folder                                Work
===========================  ========  ====================================  ================================
``make views``               A         ``build/pnr/views/``                  writes every view
``make revision-b``          B         ``build/pnr/revision_b/views/``       builds revision B and writes
                                                                             every view
``make views-readback``      A         ``build/pnr/readback/``               reads every view back
``make views-readback-b``    B         ``build/pnr/revision_b/readback/``    reads every view back
===========================  ========  ====================================  ================================

The views in each folder are listed below.

=======  ==========================================  ===========================================
View     Files                                       Content
=======  ==========================================  ===========================================
GDS      ``okehampton_che.gds``                      full layout, with the SRAM macros' layout
                                                     merged from the kit
LEF      ``okehampton_che.lef``                      bounding box, pins on met2 (revision A
                                                     only), met3 and met5, obstructions over
                                                     the L on every layer from nwell to met5
Liberty  ``okehampton_che_ss_100C_1v60.lib``         timing models in functional mode, written
         ``okehampton_che_tt_025C_1v80.lib``         from the routed database with its
         ``okehampton_che_ff_n40C_1v95.lib``         parasitics
Netlist  ``okehampton_che.v``                        final gate-level netlist with the scan
                                                     chains stitched, without supplies, fill
                                                     and tap cells
         ``okehampton_che_pg.v``                     the same netlist with supplies, fill and
                                                     tap cells
SPEF     ``okehampton_che_ss_100C_1v60.spef``        parasitics at maximum, nominal and minimum
         ``okehampton_che_tt_025C_1v80.spef``        RC
         ``okehampton_che_ff_n40C_1v95.spef``
SDC      ``okehampton_che_func.sdc``                 constraints of each mode at ss
         ``okehampton_che_shift.sdc``
         ``okehampton_che_func_tt_025C_1v80.sdc``    constraints of each mode at tt
         ``okehampton_che_shift_tt_025C_1v80.sdc``
         ``okehampton_che_func_ff_n40C_1v95.sdc``    constraints of each mode at ff
         ``okehampton_che_shift_ff_n40C_1v95.sdc``
=======  ==========================================  ===========================================

The timing views are written from the extracted SPEF read back into the
timer, since parasitics annotated in the session that extracts them left the
clock tree's wires without capacitance.

The SDC files are written by the timer after the clock tree is built, and a
timer reads them with no script of the project. The block's constraints
count each port budget from the clock arrival at the register nearest the
mean register arrival (section 4). In the written files that register's
arrival at the file's corner is added to each port delay, late to a maximum
delay and early to a minimum one, so the delays count from the clock edge at
the clock port. The arrival of ``clk`` is about 3.7 ns at ss and 1.4 ns at
ff, so each corner has its own file, and the header of each file names the
register and its arrivals. Timed on the netlist with the SPEF of its corner,
each file gives the same port slacks as the block's constraints, within
0.1 ps. The written files hold no comments, so the reason for each exception
is found in the block's constraints.

The Liberty models carry the SRAMs' timing from their typical-only views at
every corner, so any arc through an SRAM is an estimate at ss and ff. Every
data port is registered at the pin, and in both revisions no port path
passes through an SRAM (record *Hand-off views read back*, section 3), so
the arcs of the models are those of the port registers and the clock tree.

The netlist without supplies leaves out the fill and tap cells, which have
no timing view and no signal pin and which a timer reads as black boxes. The
netlist with supplies keeps them for layout comparison.

The abstract's size is the bounding box of the L, which fills 62.1% of it.
Its obstructions cover the L alone, so the notch is free on every layer for
the FFT and for the chip grid's met5 straps (section 7). In revision B they
also leave a strip of 6.47 um along the south edge free. The sky130hd
technology LEF defines no overlap layer, so the abstract cannot state the L
itself, and a tool that checks macro overlaps against the LEF size will see
the FFT inside the block's box.

The timing and IR reports of each revision are those of its sign-off run
(``build/signoff/okehampton_che`` and ``build/signoff/okehampton_che_b``),
with excerpts under ``runs/``. The list of instances that revision B changed
is written beside its database and kept in ``runs/revision_b_changes.txt``.

3 Pins
======

The block has 126 signal pins. Their edges by revision are given below. The
positions are in the design specification, sections 7.3 and 7.4, and the
pin layers in the LEF.

======================  ===================================  ====  ====================  ====================
Interface               Ports                                Pins  Revision A            Revision B
======================  ===================================  ====  ====================  ====================
Core clock and reset    ``clk``, ``rst_n``                   2     west                  west
FFT cells               ``fft_*``                            24    notch's west-facing   notch's west-facing
                                                                   edge, lowest 100 um   edge, lowest 100 um
Core-layer cells        ``cl_*``                             30    west                  west
Enhanced-layer cells    ``el_*``                             30    south, east end of    east, below the
                                                                   the corner            notch
Register ring           ``ring_*``                           20    west                  west
Test                    ``test_mode``, ``scan_en``,          20    west                  west
                        ``scan_in``, ``scan_out``
======================  ===================================  ====  ====================  ====================

Every data port is registered at the pin. The port list and the behaviour
at the ports are in the interface specification, sections 2 to 6.

4 Clocks and budgets
====================

The clocks are listed below. ``ring_clk`` is asynchronous to ``clk``, and
every crossing between them is synchronized inside the block, so the chip
must not time the two together.

============  ================  =================  =========================
Clock         Functional        Scan shift         Notes
============  ================  =================  =========================
``clk``       79 MHz, 12.66 ns  25 MHz, 40 ns      insertion delay at most
                                                   3.5 ns, skew at most
                                                   0.6 ns
``ring_clk``  25 MHz, 40 ns     25 MHz, 40 ns      ring node only, insertion
                                                   delay at most 3.5 ns, skew
                                                   at most 0.6 ns
============  ================  =================  =========================

The insertion delay and skew in the table are targets. On the routed wires
of the final database (run R8 with its repair stage E16) the core clock
measures 3.601 ns of insertion delay and 0.494 ns of skew at ss (1.355 and
0.186 ns at ff), so the insertion delay is over its target at ss, and
``ring_clk`` measures 2.080 ns and 0.282 ns at ss (0.726 and 0.073 ns at
ff) (``runs/repair_e16.rst``, section 6). The views carry the measured delays.

The external delays that the chip may use at the ports are given below.
They count from the clock edge at the block's mean register arrival, which
lies about the block's insertion delay after its clock pin. The Liberty
views carry that delay, so a chip timer sees the budgets directly. Minimum
delays are 0 at every port. Inputs are modelled as driven by
``sky130_fd_sc_hd__buf_2``, cell outputs with 10 fF of load and ring
outputs with 20 fF.

================  =========  ============  ============  ============
Ports             Direction  Clock         Revision A    Revision B
================  =========  ============  ============  ============
``fft_*``         in         ``clk``       5.7 ns        6.9 ns
``cl_*``          out        ``clk``       5.1 ns        5.1 ns
``el_*``          out        ``clk``       5.1 ns        6.3 ns
``ring_in_*``     in         ``ring_clk``  16 ns         16 ns
``ring_out_*``    out        ``ring_clk``  16 ns         16 ns
every port,       both       both          16 ns         16 ns
shift mode
================  =========  ============  ============  ============

Every port register sits within 0.3 ns of the mean register arrival, so the
budgets hold for each bit of a bus. Revision B freezes the clock tree, so
these arrivals do not change between revisions.

5 Resets
========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous inputs. Each may be asserted at
any time and is released through a two-stage synchronizer inside the block.
Either may be used alone in mid-traffic, and the outcome of each, with the
first transfer that each port takes after its release, is given in the
interface specification, section 5. A core reset drops the configuration in
the core, so the ring must apply the configuration again before FFT cells
are taken.

``test_mode`` and ``scan_en`` must be held at 0 in mission mode.
``test_mode`` at 1 bypasses both reset synchronizers.

6 Ring node address
===================

The block answers the ring frames whose node address equals the parameter
``NODE_ID``, whose default is 8'h2C (interface specification, section 1).
The block is delivered hard, so the address is fixed when the netlist is
synthesized and cannot be set from the chip's RTL. The views carry 8'h2C
unless the chip gives another address before RTL freeze. Revision B makes
no RTL change and cannot change the address.

7 Power
=======

The block has one supply net and one ground net, ``VDD`` and ``VSS``. Their
pins are the block's met5 straps, which run east to west over the whole L
at the chip grid's pitch and offset. The chip's met5 straps continue over
the block and connect to them, so met5 is shared with the chip grid. No
other chip wire may use met5 over the block. Met1 to met4 belong to the
block.

The static IR drop inside the block is held to 3% of the supply per rail,
54 mV at 1.80 V, measured from the block's met5 pins with 5 mW for each
active SRAM (design specification, section 9). The chip grid's own drop up
to those pins adds to it, so the chip's budget for its grid is its total
limit less the block's 3%.

8 Test
======

Scan is full, with nine chains. Chains 0 to 7 (``scan_in[7:0]``,
``scan_out[7:0]``) run in ``clk`` and chain 8 in ``ring_clk``. Shift needs
``test_mode`` and ``scan_en`` at 1 and both clocks at 25 MHz from the
tester. Capture is not a signed-off mode. The stitched netlist defines the
chains (design specification, section 10).

9 Revision B
============

Revision B of the chip floorplan moves the enhanced demapper, and the block
follows with these changes:

* the 30 ``el_*`` pins move from the south edge to the east edge below the
  notch,
* the external delay of the ``fft_*`` inputs grows from 5.7 to 6.9 ns,
* the external delay of the ``el_*`` outputs grows from 5.1 to 6.3 ns.

Revision B is an ECO on the routed database of revision A, with no RTL
change, and its netlist is proved equivalent to the frozen netlist. The
clock tree, the SRAMs, the outline and every other pin stay as they are,
and at most 2% of the instances are added or moved. In the LEF only the
``el_*`` pins change. The other views are rebuilt for revision B, and its
folder holds the list of changed instances.
