First placement
===============

The first run of the whole placement flow on the complete RTL reached
detailed placement with a clk_core WNS of +13.4 ps, but the checks of the
placed design then failed on five counts.

========================================  ==============================================
Check                                     Finding
========================================  ==============================================
Pin placement                             Each pin ran from -0.2 to +0.2 um, half outside
                                          the die, because ``place_pin`` takes the pin's
                                          centre. The pin file's bus lines were also read
                                          twice, so 423 placements were made for 220 pins.
Banks against the core                    Six banks stood 12 nm above the core's north
                                          edge, because ``place_macro`` rounds to the
                                          0.048 um macro grid.
Bank halos                                Global placement spread cells over the 2 um
                                          halos, where the rows are cut.
Unconstrained endpoints, func mode        The SI pins of the first flop of each chain,
                                          which the scan inputs reach with no input delay.
Supply connectivity after global          ``check_power_grid`` found 47,762 cut-off parts,
placement                                 since cells are on no row before legalization.
========================================  ==============================================

Fixes
-----

Pins are placed at half their height above the die edge, and the pin file's
bits are taken once. The north edge of the bank row is taken down to the
macro grid, so every bank now lies inside the core, at most 48 nm below its
edge. A placement blockage now covers every bank and its halo. The scan
inputs and outputs get the stream budget in functional mode. The grid's own
connectivity is checked at the floorplan and after detailed placement, and
the check after global placement holds each supply pin to its net instead.

After the fixes, both modes read their constraints without a warning and
check_setup is clean but for one endpoint that only a path delay times:

::

    check: u_core_reset.first_stage$_DFF_P_/D is timed by a path delay alone
    check: constraints and setup clean
    check: 8 macros checked
    check: mode prs_engine_shift clean

The floorplan check was also run on a copy of the stitched database in which
bank 3 was turned to MY, the clk_core pin was moved to x = 10 um, and the SI
pin of the last flop of chain 11 was opened. It failed as it should:

::

    check: FAIL bank 3 is MY, not R0
    check: FAIL channel between banks 2 and 3 is 3.28 um
    check: FAIL bank 3 has no placement blockage over its halo
    check: FAIL 164 rows in all run within bank halos
    check: FAIL pin clk_core stands west of rst_fab_n
    check: FAIL pin clk_core is not at the centre
    check: FAIL chain 11 does not end in scan_out[11] through an AND with scan_en
    check: FAIL u_regs.irq$_SDFF_PP0_ is on no chain
    check: 15 faults
