.. ----------------------------------------------------------------------------
.. own_checks.rst    First runs of the simulations and the port budget check
.. ----------------------------------------------------------------------------

======================================================
Four-state, scan shift and revision B port budget runs
======================================================

1 Four-state simulation
=======================

1.1 Set-up
----------

``make fourstate`` runs ``scripts/fourstate_sim`` on the synthesized netlist,
``build/flow/synth.v``. Icarus Verilog 13.0 compiles it with the kit's cell
models (``-DFUNCTIONAL -DUNIT_DELAY=``) and with run-time copies of the two
SRAM models under ``build/own/fourstate``, in which every ``$display`` is
replaced by an empty statement. The driver ``tests/fourstate_tb.sv`` applies
the first 7,000 ``clk`` cycles of the ``first_cycle`` case in the same way as
the testbench. They hold the power-up resets, the ring writes and the apply,
four symbols, a core reset at ``clk`` edges 6031 to 6042 and the first cells
after the restart at edge 6391. Every input, register and SRAM word starts at
X.

Each domain is judged from the first rising edge of its clock at which its
reset pin is low. The cell outputs are sampled on every falling edge of
``clk`` and the ring outputs on every falling edge of ``ring_clk``. The data
outputs are included, because they are 0 outside valid cycles. The checks
are listed below.

==========================  ===================================================
Check                       Fails when
==========================  ===================================================
``cl_unknown_samples``      any bit of ``cl_valid``, ``cl_first``, ``cl_i``,
                            ``cl_q`` or ``cl_csi`` is X or Z in a sample
``el_unknown_samples``      the same for the ``el_*`` outputs
``ring_unknown_samples``    any bit of ``ring_out_valid`` or ``ring_out_data``
                            is X or Z in a sample
``cl_cells``, ``el_cells``   no cell left the output, so the run proved nothing
``ring_bytes``              no byte was forwarded
==========================  ===================================================

A missing file or tool, a failed compile, a time-out or a verdict line that is
missing from the simulation log counts as a failure.

1.2 First run
-------------

The netlist was synthesized from the RTL at commit ``375e92a`` (sha256
``fe0036dd...``). Every check passed, and the run took 8 min 38 s, of which
507 s were simulation. The script printed the lines below.

::

    $ make fourstate
    scripts/fourstate_sim -netlist build/flow/synth.v -case first_cycle -cycles 7000 \
        -build build/own/fourstate
    netlist build/flow/synth.v, case first_cycle, 7000 clk cycles
    PASS   cl_unknown_samples     0
    PASS   el_unknown_samples     0
    PASS   ring_unknown_samples   0
    PASS   cl_cells               1355
    PASS   el_cells               1345
    PASS   ring_bytes             60
    simulated in 507 s
    6 passed, 0 failed

The case expects 1,348 core-layer cells from the four symbols before the core
reset, so the last 7 cells counted are from the symbol after the restart. A
run on the netlist of the previous commit gave the same figures.

1.3 Bad input
-------------

The look-ahead reads are masked until the line has been filled once since
reset (design specification, section 4). In a copy of the netlist the mask was
tied off. The NAND that forms ``word_valid`` in ``u_lookahead`` from
``read_usable[1]`` and the valid bit of the SRAM word had its mask input tied
to 1, so words not yet written since power-up were taken as cells.

::

    $ sed 's/^    \.A(\\read_usable\[1\] ),$/    .A(1'"'"'b1),/' build/flow/synth.v \
          > build/own/bad/synth_unmasked.v
    $ scripts/fourstate_sim -netlist build/own/bad/synth_unmasked.v -cycles 2000 \
          -build build/own/fourstate_bad
    netlist build/own/bad/synth_unmasked.v, case first_cycle, 2000 clk cycles
      UNKNOWN cl edge 40: valid x first x i xxxxxxxxxx q xxxxxxxxxx csi xxxxxxxx
      ...
      UNKNOWN el edge 59: valid x first x i xxxxxxxxxx q xxxxxxxxxx csi xxxxxxxx
      ...
    FAIL   cl_unknown_samples     255
    FAIL   el_unknown_samples     255
    PASS   ring_unknown_samples   0
    PASS   cl_cells               348
    PASS   el_cells               343
    PASS   ring_bytes             48
    simulated in 62 s
    4 passed, 2 failed

The script exited with status 1. The unknown valid bits start 40 cycles after
power-up and last for 255 samples on each layer, which is the part of the
line that had not been written.

2 Scan shift simulation
=======================

2.1 Set-up
----------

``make scan-sim`` runs ``scripts/scan_shift_sim`` on a placed database
(``SCAN_DB``, by default ``build/flow/place.odb``). OpenROAD reads it with
``scripts/scan_chains.tcl``, follows each chain from ``scan_in[i]`` through the
``SCD`` pins, and through any buffer or inverter, to its own ``scan_out[i]``,
and writes the netlist with ``write_verilog``. Icarus simulates that netlist
with the kit's cell models and the SRAM copies in shift mode (``test_mode`` =
1, ``scan_en`` = 1, both resets released, both clocks at 40 ns).

The driver ``tests/scan_shift_tb.sv`` shifts a pseudo-random sequence of its
own into each ``scan_in`` from X state. The first 128 bits must come out of
``scan_out`` exactly at the chain's latency, sampled 1 ns before each rising
edge. The trace counts the latency in half cycles, because a falling-edge flop
behind a rising-edge one passes its bit on within the same cycle. Chain 8 ends
on the ring node's ``request`` flop, which takes ``ring_clk`` on its falling
edge, so its latency is one cycle less than its length. A chain that the trace
cannot follow to its own ``scan_out``, or one that mixes clocks, fails.

2.2 First run
-------------

``build/flow/place.odb`` did not exist yet, so the first run used the globally
placed database, in which the chains are already stitched.

::

    $ make scan-sim SCAN_DB=build/flow/global.odb

The run took 2 min 55 s, of which 157 s were simulation, and every chain
passed. The lengths equal those that the stitch step printed in its log. The
results are given below.

=====  ============  =====  =======  ====  ======  ======
Chain  Clock         Flops  Latency  Bits  Wrong   Result
=====  ============  =====  =======  ====  ======  ======
0      ``clk``       904    904      128   0       PASS
1      ``clk``       908    908      128   0       PASS
2      ``clk``       905    905      128   0       PASS
3      ``clk``       915    915      128   0       PASS
4      ``clk``       914    914      128   0       PASS
5      ``clk``       904    904      128   0       PASS
6      ``clk``       904    904      128   0       PASS
7      ``clk``       900    900      128   0       PASS
8      ``ring_clk``  175    174      128   0       PASS
=====  ============  =====  =======  ====  ======  ======

The last line was ``9 passed, 0 failed``. The same simulation run by hand with
a latency of 175 for chain 8 gave ``CHAIN 8 latency 175 bits 128 errors 60``,
so a latency that is one cycle off does not pass.

2.3 Bad input
-------------

A copy of the written netlist was broken in two places. The ``SCD`` pin of
flop 100 of chain 3 (``u_tile3/u_interp/weight[1]``) was left unconnected,
and the ``SCD`` nets of flops 10 and 20 of chain 5 (``u_loop/commit_e_i[65]``
and ``u_loop/refine_k[11]``) were swapped, which shortens the chain by ten
flops and closes the ten in between into a loop. The lengths still came from
the database.

::

    $ scripts/scan_shift_sim -database build/flow/global.odb \
          -netlist build/own/bad/global_broken.v -build build/own/scan_bad
    ...
    FAIL   chain 3    clk       915 flops  latency  915  128 bits, 128 wrong, first at bit 0
             8 bits from edge 915: sampled xxxxxxxx expected 01101111
    ...
    FAIL   chain 5    clk       904 flops  latency  904  128 bits, 62 wrong, first at bit 1
             8 bits from edge 905: sampled 01110111 expected 10010110
    ...
    7 passed, 2 failed

The script exited with status 1, and the seven other chains passed.

3 Revision B port budgets
=========================

3.1 Set-up
----------

Revision B tightens the FFT input delay to 6.9 ns and the enhanced-layer
output delay to 6.3 ns (design specification, section 8.3). Sign-off's
``sdc`` check binds the first port entry of the limits that matches, and
those are revision A's 5.7 and 5.1 ns, so it passes revision B's SDC
whichever budgets that SDC sets.

``make check-revision-b-sdc`` runs ``scripts/check_revision_b_sdc.tcl`` in
OpenROAD on the synthesized netlist (``$(BUILD)/synth.v``) with the ss and
ff views. With ``::sdc_mode`` set to ``func`` it reads
``constraints/func.sdc``, ``constraints/okehampton_che.sdc`` and the SDC
named by ``REVB_SDC`` (by default ``constraints/revision_b/revision_b.sdc``),
in the order in which revision B's hand-off views read them. The timer's
worst max path from each ``fft_*`` input gives the input delay as its
arrival at the port, and the worst max path to each ``el_*`` output gives
the output delay as its margin. The clock tree is not built in this
session, so no delay takes a reference pin. The checks are listed below.

==========================  ===================================================
Check                       Fails when
==========================  ===================================================
``fft_* max input delay``   an ``fft_*`` input has no constrained path, or a
                            max input delay other than 6.9 ns
``el_* max output delay``   an ``el_*`` output has no path that ends at its
                            output delay, or a max output delay other than
                            6.3 ns
==========================  ===================================================

A missing netlist or SDC, or a pattern that matches no port, counts as a
failure. CI runs the check after the flow (``ci-revision-b-sdc``), and it
takes about 6 s.

3.2 First run
-------------

The run read run R6's netlist, ``build/pnr/synth.v``, at commit
``761ae6b``. Both checks passed, and the script printed the lines below.

::

    $ make check-revision-b-sdc BUILD=build/pnr NUM_CORES=2
    revision B budgets from constraints/revision_b/revision_b.sdc on build/pnr/synth.v, mode func
    PASS   fft_* max input delay      24 of 24 ports at 6.9 ns
    PASS   el_* max output delay      30 of 30 ports at 6.3 ns
    2 passed, 0 failed

The 24 inputs are ``fft_valid``, ``fft_sym_start``, ``fft_type[1:0]``,
``fft_i[9:0]`` and ``fft_q[9:0]``. The 30 outputs are the enhanced-layer bus
that revision B moves to the east edge.

3.3 Bad input
-------------

A copy of revision B's SDC kept revision A's budgets, 5.7 ns on the FFT
inputs and 5.1 ns on the enhanced-layer outputs, and was read in place of
the committed one.

::

    $ sed -e 's/-max 6\.9 /-max 5.7 /' -e 's/-max 6\.3 /-max 5.1 /' \
          constraints/revision_b/revision_b.sdc > /tmp/revision_b_a_budgets.sdc
    $ make check-revision-b-sdc BUILD=build/pnr NUM_CORES=2 \
          REVB_SDC=/tmp/revision_b_a_budgets.sdc
    revision B budgets from /tmp/revision_b_a_budgets.sdc on build/pnr/synth.v, mode func
    FAIL   fft_* max input delay      0 of 24 ports at 6.9 ns (24 at 5.700)
             fft_i[0] 5.700
             fft_i[1] 5.700
             fft_i[2] 5.700
             fft_i[3] 5.700
             fft_i[4] 5.700
    FAIL   el_* max output delay      0 of 30 ports at 6.3 ns (30 at 5.100)
             el_csi[0] 5.100
             el_csi[1] 5.100
             el_csi[2] 5.100
             el_csi[3] 5.100
             el_csi[4] 5.100
    0 passed, 2 failed
    make: *** [Makefile:313: check-revision-b-sdc] Error 1

The script exited with status 1. A second copy that set 6.9 ns on
``fft_i*`` only failed the input check with ``10 of 24 ports at 6.9 ns (10
at 6.900, 14 at 5.700)`` and passed the output check, which shows that
each port is judged on its own.

4 Not covered
=============

The four-state run covers one case and 7,000 cycles. A ring reset in
mid-traffic and the input errors are not part of it. The scan simulation
shifts only, because capture is not a signed-off mode. The scan run on
``build/flow/place.odb``, after repair and detailed placement, has not been
made yet.

The port budget check reads the max delays in mode ``func`` only. The min
delays, the 16 ns budgets of scan shift and the reference pins that the
delays take once the clock tree is built are not checked by it. Sign-off's
``slack`` check times the paths against the delays as the SDC sets them.
