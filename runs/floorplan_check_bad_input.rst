Floorplan check on a spoiled database
=====================================

1. Run
------

``scripts/check_floorplan.tcl`` was run on a copy of the global placement of the
full design in which one grid SRAM was turned and one FFT pin was moved to the
west edge. The copy was made in a scratch session::

    read_db build/flow/global.odb
    set sram [[ord::get_db_block] findInst u_tile1/u_grid_odd/u_sram]
    $sram setPlacementStatus PLACED
    $sram setOrient R90
    $sram setPlacementStatus FIRM
    place_pin -pin_name fft_i[3] -layer met3 -location {0.6 1500.0} -pin_size {1.2 0.3}
    write_db build/flow/bad/spoiled.odb

and checked with::

    CHECK_DB=build/flow/bad/spoiled.odb openroad -no_init -exit scripts/check_floorplan.tcl

2. Result
---------

The check exited with status 1 and printed::

    FAIL SRAM u_tile1/u_grid_odd/u_sram is R90, allowed R0 MX
    FAIL SRAM u_tile1/u_grid_odd/u_sram top edge 3151.56 um is 4.36 um off its row grid
    FAIL port fft_i[3] at (0.0, 1499.8) is off its east edge
    check_floorplan: 3 failures on build/flow/bad/spoiled.odb

The unspoiled database passed the same check.

3. Entries for named stages
---------------------------

An entry of ``scripts/floorplan_pending`` may name the stages it is listed for
(``stages=global,place``); at another stage it is left out and the target is
checked as it stands. On run R3's final database (a copy, checked with
``CHECK_STAGE=final CHECK_DB=...``) the committed list, whose utilization
entry names ``global,place``, gave::

    pending utilization left out at stage final (listed for global,place)
      utilization_pct              39.8
      hub_utilization_pct          52.9
    check_floorplan: .../r3_final.odb meets the floorplan and scan targets

and a copy of the list whose entry also names ``final`` gave exit status 1::

    FAIL utilization is listed as a miss in .../bad_pending but is met
    check_floorplan: 1 failures on .../r3_final.odb

On the global placement of the same run (``CHECK_STAGE=global``) the entry
holds: ``MISS utilization: utilization 34.3% lies over 10 points from 45%``.
