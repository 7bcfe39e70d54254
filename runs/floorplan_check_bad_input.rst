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
