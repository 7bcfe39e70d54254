Flow check on a spoiled database and constraint
===============================================

1. Run
------

``flow/check_flow.tcl``, which ``make ci-flow`` runs on the global placement in
each of the modes flow, func and shift, was run on a copy of the full design's
global placement (``build/flow/spoiled.odb``) with four faults planted in a
scratch session:

- ``u_tile2/u_grid_odd/u_sram`` moved 100 um west of antenna 3's upper SRAM, so
  that the two overlap;
- the VPWR pin of one cell disconnected;
- the CLK pin of one scan flop disconnected;
- a mode file read ahead of the shared constraints with a case analysis on a
  port that does not exist (``scan_enable``).

The check was started with::

    CHECK_STAGE=spoiled CHECK_MODE=bad openroad -no_init -exit flow/check_flow.tcl

with the mode file as ``constraints/bad.sdc``, which was removed afterwards.

2. Result
---------

The check exited with status 1 and printed::

    FAIL constraints (bad): [WARNING STA-0366] port 'scan_enable' not found.
    FAIL timing (bad): Warning: There is 1 unclocked register/latch pin. {u_cancel/cancel_gain[0]$_DFF_P_/CLK}
    FAIL timing (bad): Warning: There are 4 unconstrained endpoints. {u_cancel/cancel_gain[0]$_DFF_P_/D} ...
    FAIL macros u_tile2/u_grid_odd/u_sram and u_tile3/u_grid_odd/u_sram overlap
    FAIL supply pin u_cancel/_11520_/VPWR is unconnected
    check_flow: 5 failures on spoiled (bad)

On the unspoiled global placement, ``make ci-flow`` passed in all three modes
and the floorplan check passed, in 1 minute 13 seconds for the checks alone.

3. Not checked
--------------

``check_power_grid`` in floorplan mode did not report the disconnected pin,
which the check's own scan of supply pins found. A macro that reaches into the
notch was not planted.
