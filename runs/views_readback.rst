.. ----------------------------------------------------------------------------
.. views_readback.rst    Hand-off views written and read back
.. ----------------------------------------------------------------------------

==========================
Hand-off views read back
==========================

1 Runs
======

Revision A's views were written by ``make views BUILD=build/pnr`` from the
final database and GDS of run R6 with its antenna stage A6, and revision
B's by ``make revision-b BUILD=build/pnr`` from those of run B5, both as
built, with the flow files of commit 370f3f1. Each revision takes six timer
sessions at two threads, one for each mode and corner, in 5 min 21 s
(revision A) and 5 min 26 s (revision B), run side by side. ``make
views-readback`` and ``make views-readback-b`` then read each revision's
views back in 2 min 49 s and 2 min 50 s.

The read-back sessions are listed below. None sources a script of the flow.
The kit is the technology and cell LEFs of the platform, the SRAMs' LEFs and
Liberty files from the flow's kit folder, and the PDK's cell Liberty at the
session's corner.

=========================  ========  ==================================================
Session                    Tool      Reads
=========================  ========  ==================================================
``gds``                    KLayout   GDS, checked against the LEF's size and pins
``lef,pg-netlist``         OpenROAD  kit, LEF, netlist with supplies linked at ss
``model,CORNER``           OpenROAD  kit, LEF, Liberty model of the corner, a top level
                                     written from the LEF's pins, functional SDC of
                                     the corner
``netlist,MODE,CORNER``    OpenROAD  kit, netlist, SPEF and SDC of the mode and corner
=========================  ========  ==================================================

A session passes when it exits with 0 and its log holds no error and no
warning outside its accepted list. The netlist sessions also compare the
slack of every port with the slack that the views session found with the
block's own constraints. Both revisions gave ``11 passed, 0 failed``.

2 Constraints written by the timer
==================================

Each SDC file is written by ``write_sdc`` in the views session of its mode
and corner, after the SPEF is read and the mode's constraints are read with
``::clock_tree_built`` set. The constraints' port delays name a register
clock pin (``-reference_pin``). Each is written as a plain delay from the
clock edge at the clock port, with that pin's arrival added, late to a
maximum delay and early to a minimum one. The registers and arrivals are
given below, in ns.

========  ============  ============  ==================================  =======  =======
Revision  Corner        Clock         Register                            Early    Late
========  ============  ============  ==================================  =======  =======
A         ss_100C_1v60  ``clk``       ``u_loop/gen_line[5]``              3.3565   3.7098
A         tt_025C_1v80  ``clk``       ``u_loop/refine_x_i[3]``            1.8933   2.0926
A         ff_n40C_1v95  ``clk``       ``u_tile1/even_write``              1.2636   1.3967
B         ss_100C_1v60  ``clk``       ``u_tile2/late_flags[2]``           3.3586   3.7121
B         tt_025C_1v80  ``clk``       ``u_loop/lane_w_i[118]``            1.8941   2.0935
B         ff_n40C_1v95  ``clk``       ``u_loop/lane_rc_i[21]``            1.2640   1.3970
A, B      ss_100C_1v60  ``ring_clk``  ``u_ring/gain_word[5]``             1.9846   2.1935
A, B      tt_025C_1v80  ``ring_clk``  ``u_ring/ctrl_word[12]``            1.0706   1.1833
A, B      ff_n40C_1v95  ``ring_clk``  ``u_ring/g_nuc[1].point_word[4]``   0.6941   0.7672
========  ============  ============  ==================================  =======  =======

Revision B's functional files carry its budgets, for example at ss:

::

    set_input_delay 10.6121 -clock [get_clocks {clk}] -add_delay -max [get_ports {fft_i[0]}]
    set_output_delay 2.5879 -clock [get_clocks {clk}] -add_delay -max [get_ports {el_i[0]}]
    set_output_delay 1.3879 -clock [get_clocks {clk}] -add_delay -max [get_ports {cl_i[0]}]

that is 6.9 ns plus 3.7121 ns, 6.3 ns less 3.7121 ns and 5.1 ns less
3.7121 ns. The views session checks each file before it ends. Every file
holds both clocks, a minimum and a maximum delay on each of the 124
signal ports (250 lines, with ``scan_en`` in both clocks), case analysis
of ``test_mode`` and ``scan_en`` at 0 (``func``) or 1 (``shift``), the
three ``set_max_delay`` and three ``set_false_path -hold`` exceptions, and
no reference pin. The session prints one line a file:

::

    views: okehampton_che_func.sdc written, 250 port delays

What ``write_sdc`` drops or writes in another form is listed below.

====================================================  ====================================================
In the constraints                                    In the written file
====================================================  ====================================================
comments, among them the reason for each exception    none
Tcl variables, expressions and the mode test          their values
``source`` of the sign-off command's ``sdc.tcl``,      nothing, the file sources no script
which also guards ``set_input_delay``
``-reference_pin`` on port delays                     plain delays with the register's arrival added (by
                                                      the views session, not by ``write_sdc``)
a port delay without ``-min`` or ``-max``             one ``-min`` and one ``-max`` line, with the early
(``rst_n``, ``ring_rst_n``)                           and the late arrival
``set_timing_derate`` on cell and net delays          one ``-early 0.95`` and one ``-late 1.05`` line
                                                      without a delay type
derates on ``[get_lib_cells */sky130_sram_*]``        each SRAM cell by library and name
``set_driving_cell`` and ``set_load`` on port         one line for each port, clock ports included, with
groups                                                input transitions of 0
none                                                  ``current_design okehampton_che``
====================================================  ====================================================

The derates written without a delay type apply to the same delays, since
every port slack read back agrees (section 3).

3 Read back
===========

The driver printed these lines for revision A's netlist at ss in the
functional mode, and the same for every netlist session of both revisions:

::

    okehampton_che.v, 95664 instances, 0 with a signal pin and no Liberty cell
    clocks clk ring_clk
    port paths through an SRAM, 0 from inputs, 0 to outputs
    126 ports against the views session, largest difference 0.030 ps
    PASS   netlist,func,slow      build/pnr/readback/netlist_func_slow.log

The layout sessions printed, for revision A:

::

    build/pnr/views/okehampton_che.gds, 483 cells, top cells okehampton_che
    0 cells without a layout, 0 empty cells
    bounding box 2364.400 by 2959.240 um, LEF 2364.400 by 2959.240 um
    boundary 4347930 um2 in 1 polygons, 62.1% of the LEF box
    128 pin labels, 128 LEF pins
    macro okehampton_che, class BLOCK, 2364.4 by 2959.24 um
    128 pins on met3, met2, met5
    obstructions on nwell, pwell, li1, met1, met2, met3, met4, met5 from (0.0, 0.0) to (2364.4, 2959.24) um, 100.0% of the box
    okehampton_che_pg.v, 274418 instances, 0 with a signal pin and no Liberty cell
    128 netlist ports, 0 differ from the LEF

Revision B's pins are on met3 and met5, its obstructions start at
y = 6.47 um (99.8% of the box), and its netlists hold 274,324 and 95,889
instances. The netlist with supplies gave one ``ORD-2011`` warning for each
of the five fill and tap cells, which have no Liberty view, and each model
session one ``STA-0347``, because the constraints name the block as the
current design. Both are accepted, and no other warning was given.

Each model has 168 arc sets with 334 arcs at every corner, the same in both
revisions: 78 clock-to-output, 44 setup, 42 hold, and 2 each of minimum and
maximum clock tree path. The worst setup path of the model at ss in
revision A, on the top level with the written functional SDC, is:

::

    Startpoint: fft_q[3] (input port clocked by clk)
    Endpoint: u_block (rising edge-triggered flip-flop clocked by clk)
       9.410    9.410 v input external delay
       0.043    9.452 v fft_q[3] (in)
      12.660   12.660   clock clk (rise edge)
       0.064   12.724   clock network delay (propagated)
      -0.380   12.344   clock uncertainty
       0.475   12.819   library setup time
               12.819   data required time
                3.367   slack (MET)

The worst port slacks of the netlist with the SPEF and the written SDC, and
of the model in its top level, are compared below, in ns.

========  ============  ===============  ===============  ===============  ===============
Revision  Corner        Inputs, setup    Inputs, hold     Outputs, setup   Outputs, hold
                        netlist / model  netlist / model  netlist / model  netlist / model
========  ============  ===============  ===============  ===============  ===============
A         ss_100C_1v60  3.035 / 3.367    0.369 / 0.463    4.095 / 3.983    0.903 / 1.218
A         tt_025C_1v80  4.881 / 5.063    0.210 / 0.223    5.469 / 5.407    0.449 / 0.603
A         ff_n40C_1v95  5.485 / 5.608    0.142 / 0.140    6.033 / 5.990    0.268 / 0.368
B         ss_100C_1v60  1.833 / 2.166    0.371 / 0.463    1.189 / 1.100    0.903 / 1.216
B         tt_025C_1v80  3.681 / 3.863    0.211 / 0.223    3.414 / 3.362    0.449 / 0.602
B         ff_n40C_1v95  4.285 / 4.408    0.143 / 0.140    4.316 / 4.283    0.268 / 0.368
========  ============  ===============  ===============  ===============  ===============

At ss the model gives up to 0.333 ns more input setup slack than the
netlist, 0.094 ns more input hold slack and 0.315 ns more output hold
slack, and up to 0.112 ns less output setup slack. The cause was not
traced.
On the netlist the worst setup slack inside the block at ss is -0.434 ns
in revision A and -0.431 ns in revision B (sign-off, on its own
extraction, -0.424 ns for revision A).

4 Changes that followed
=======================

The first read of the netlist without supplies in the plain timer found
178,754 fill and tap instances among its 274,418, read as black boxes:

::

    Warning 198: build/pnr/views/okehampton_che.v line 96210, module sky130_fd_sc_hd__fill_8 not found. Creating black box for FILLER_0_0.
    Warning 198: build/pnr/views/okehampton_che.v line 253480, module sky130_fd_sc_hd__tapvpwrvgnd_1 not found. Creating black box for TAP_TAPCELL_ROW_0_1_21259.

The views session now writes that netlist without the cells that have
neither a Liberty view nor a signal pin. The netlist with supplies keeps
them. The views session also read the constraints before the SPEF, and
the register taken as the mean at ss (``u_cancel/combine_a_q[32]``, 3.2785
and 3.6236 ns) lay 0.08 ns before the mean arrival on extracted wires
(3.533 ns). The constraints are now read after the SPEF, as sign-off reads
them. Sign-off's registers are the same for ``ring_clk`` but differ for
``clk``, since its extraction is its own. The figures before and after are
given below.

===========================================  ===========================  ===========================
Item                                         Before                       After
===========================================  ===========================  ===========================
SDC in the views                             copies of the constraints,   six files a revision,
                                             which source the sign-off    written by the timer
                                             command's ``sdc.tcl``
``clk`` reference at ss, from the mean       -0.08 ns                     register nearest the mean
                                                                          on extracted wires
Netlist without supplies, instances          274,418 (178,754 black       95,664
                                             boxes)
Port slacks read back against the views      none                         126 ports, 12 sessions,
session                                                                   within 0.048 ps
===========================================  ===========================  ===========================

The check fails as intended. A copy of revision A's views was read with
one port delay of the functional SDC at ss raised by 0.1 ns, the pin
``el_valid`` taken out of the LEF, and the slack file of the shift session
at ff missing. The run ended ``4 passed, 7 failed``, with these lines among
others:

::

    Error: views_readback.tcl, 295 readback: port slacks differ from the views session: fft_q[3] max 2.934644, views session 3.034661
    Error: views_readback.tcl, 150 readback: el_valid (LEF none, netlist output)
    ERROR: RuntimeError: readback: labels without a pin ['el_valid'], pins without a label []
    [WARNING STA-0366] port 'el_valid' not found.
    Error: views_readback.tcl, 295 couldn't open "build/scratch/reports_bad/views_shift_fast_ports.txt": no such file or directory

5 Not checked
=============

OpenROAD reads no GDS, so the GDS is read by KLayout. The views were not
run through DRC or LVS, which sign-off runs on the final GDS. The netlist
with supplies was linked and its ports compared with the LEF, but its
connections were not compared with the layout.

The abstract's obstructions cover the whole box from nwell to met5 in
revision A, and all of it but a strip along the south edge in revision B,
while the L fills 62.1% of the box. The abstract therefore closes the notch
to the FFT and met5 to the chip grid. It is written by
``write_abstract_lef -bloat_occupied_layers`` and was not changed here.
Section 6 gives the change that followed.

The models were read with the functional SDC only, since they are written
in functional mode. The shift SDC files were read with the netlist. The
difference between the models' and the netlist's port slacks (section 3)
was not traced, and neither was revision B's worst output setup slack at ss
(1.189 ns on the netlist, where sign-off gives +1.001 ns on the
enhanced-layer outputs).

6 Abstract cut to the L
=======================

``write_abstract_lef -bloat_occupied_layers`` writes one obstruction for
each occupied layer over the bounding box of the block's shapes, and it
ignores the die polygon. The views session now cuts each obstruction to the
rectangles of the die polygon read from the database, and leaves the pins as
written. The sky130hd technology LEF defines no overlap layer, so the
abstract cannot give the L as a macro outline. The obstructions alone keep
the notch free, and the LEF's size stays the bounding box.

The ``gds`` session of the read-back takes the notch as the LEF's box less
the GDS boundary polygon (layer 235/4). It fails when any obstruction or pin
rectangle of the LEF reaches into the notch, and when the GDS has no
boundary or the LEF no obstruction.

The inputs were the final databases, GDS and views of R6 with A6 and of B5,
as built, with the flow files of commit b02c88c. The read-back was first run
on the abstracts written before the change. Both revisions ended
``10 passed, 1 failed``, the ``gds`` session failing with:

::

    notch 2648897 um2 in 1 polygons, 37.9% of the LEF box
    8 obstruction and 340 pin rectangles, 8 reach into the notch
    obstructions on nwell, pwell, li1, met1, met2, met3, met4, met5 cover 100.0% of the boundary, 2648897 um2 of the notch
    FAIL   gds                    exit status non-zero, build/scratch/readback_old_a/gds.log, 1 errors
    ERROR: RuntimeError: readback: 8 rectangles in the notch: obstruction on nwell (2648896.61 um2); obstruction on pwell (2648896.61 um2); obstruction on li1 (2648896.61 um2); obstruction on met1 (2648896.61 um2); obstruction on met2 (2648896.61 um2)

Only the views session of mode ``func`` at ss writes the abstract, so that
session alone was run again for each revision, at two threads, in 1 min
21 s and 1 min 23 s. It printed:

::

    views: okehampton_che.lef obstructions cut to 2 rectangles of the die, 16 written

The new abstracts differ from the old ones only in their obstructions. The
netlists, the Liberty model and the GDS that the session wrote again are
the same as before, byte for byte, and the SPEF and SDC differ only in their
dates.
``make views-readback`` and ``make views-readback-b`` then gave
``11 passed, 0 failed`` each, in 2 min 58 s and 2 min 55 s. Revision A's
layout sessions printed:

::

    notch 2648897 um2 in 1 polygons, 37.9% of the LEF box
    16 obstruction and 340 pin rectangles, 0 reach into the notch
    obstructions on nwell, pwell, li1, met1, met2, met3, met4, met5 cover 100.0% of the boundary, 0 um2 of the notch
    PASS   gds                    build/pnr/readback/gds.log
    obstructions on nwell, pwell, li1, met1, met2, met3, met4, met5 from (0.0, 0.0) to (2364.4, 1075.54) um, 36.3% of the box
    obstructions on nwell, pwell, li1, met1, met2, met3, met4, met5 from (0.0, 1075.54) to (958.18, 2959.24) um, 25.8% of the box
    PASS   lef,pg-netlist         build/pnr/readback/layout.log

A copy of revision A's new abstract with the pin ``fft_valid`` moved 1.2 um
east, across the notch edge, failed the ``gds`` session:

::

    ERROR: RuntimeError: readback: 1 rectangles in the notch: pin fft_valid on met3 (0.36 um2)

The abstract before and after the change is compared below.

===================================  ==========================  ==========================
Item                                 Before                      After
===================================  ==========================  ==========================
Obstructions, each layer             one rectangle, the box      two rectangles, the L
Obstructions in the notch            2,648,897 um2, 8 layers     none
Boundary covered, revision A / B     100.0% / 99.6%              100.0% / 99.6%
Pins                                 128, 340 rectangles         the same, unchanged
Read-back, revision A / B            10 / 10 passed, 1 failed    11 / 11 passed
===================================  ==========================  ==========================

Revision B's obstructions still start at y = 6.47 um, as the tool writes
them. The other five views sessions of each revision were not run again,
since they do not write the abstract, and neither ``make views`` nor
``make revision-b`` was run whole. The new abstract was not used in a chip
floorplan, placement or route, so the pins' access from the notch was not
shown by a router. A GDS without a boundary was not tried. The whole read-back
on revision B's old abstract ran with a ``gds`` session that differed from
the committed one only in the wording of two printed lines, and that
session alone was run again with the committed script, with the same
result.

7 Run R7
========

``make views-readback BUILD=build/pnr`` on run R7's views (written by the
views stage of commit b9299a9) ended ``11 passed, 0 failed``. The ``gds``
session read::

    notch 2529691 um2 in 1 polygons, 39.4% of the LEF box
    16 obstruction and 331 pin rectangles, 0 reach into the notch
    obstructions on nwell, pwell, li1, met1, met2, met3, met4, met5 cover 100.0% of the boundary, 0 um2 of the notch

Revision B has no views on R7, since its ECO was stopped
(``runs/revision_b.rst``, section 10).
