Whole sign-off of the 52% outline
=================================

``make signoff`` ran from a clean clone at commit ``a0c1e19``, with
``build/`` empty and the sign-off step given ``-j 14 --record``. The flow
took 21 minutes from the sources to the GDS and the views, and the sign-off
run 90 minutes, most of it in the DRC deck with its extra rules. Every check
but ``drc`` passed::

    PASS  slack        39 of 39 items passed, 231 s
    PASS  power        4 of 4 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1511 s
    PASS  lvs          27 of 27 items passed, 2323 s
    PASS  routing      5 of 5 items passed, 2838 s
    FAIL  drc          3 of 7 items passed, 5364 s
            fail rule/TM2.b: 1 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.' at (2049.42, 2785.02) in lacewing
            fail rule/topmetal1_drw_Offgrid: 10 of '3.1 topmetal1_drw_Offgrid: ...' at (1860.00, 3014.00) in lacewing ...
            fail rule/topmetal2_drw_Offgrid: 20 of '3.1 topmetal2_drw_Offgrid: ...' at (2032.92, 1707.69) in lacewing ...
            fail rule/topvia2_drw_Offgrid: 2256 of '3.1 topvia2_drw_Offgrid: ...' at (1804.32, 2982.75) in lacewing ...
            note: not counted: 990 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL lacewing (not signed off): 28 passed; failed: drc

The own checks all passed in the same ``make signoff``: equivalence of the
final netlist (EQUIVALENT), the nine chains flushed, no unknown control
output from X, supply EM 0.386 of the derated limit, the clock trunk at 2.000
times the default width with 0.462 of the LEF limit, the floorplan rules
(51.9%), the 25 view checks and the pinout.

Every DRC marker lay on the supply pad straps. An earlier rehearsal of the
deck on the unsliced straps had found Slt.c on TopMetal1 and TopMetal2 (12
markers), because the straps were 44 to 74 um wide and top metal above 30 um
needs slits. Commit ``6e6ff00`` cut each strap into pieces of at most 24 um
with 4 um slits, and this run's extra rules found no marker. The slit widths
came from an uneven division, so piece edges and the via centres fell off the
5 nm grid, and one VDD piece ended 0.96 um from the end of a VDD stripe.
Commit ``8e8f9fc`` puts every edge and via centre on a 10 nm grid and keeps
the pieces 3 um from stripe ends of either net. A DEF of the new floorplan had
none of its 120,426 special-wire coordinates and no via off the 5 nm grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Landed layout (3eb4716)
     - This run (a0c1e19)
   * - die
     - 2,400 x 3,360 um (8.064 mm2)
     - 2,380 x 3,332 um (7.930 mm2)
   * - utilization, cells and macros over the core box
     - 50.8%
     - 51.9%
   * - setup slack, func slow / shift slow (ns)
     - +1.058 / +3.623
     - +0.437 / +3.029
   * - hold slack, fast / slow (ns)
     - +0.112 / +0.325
     - +0.117 / +0.320
   * - power at the workload
     - 53.3 mW
     - 54.0 mW
   * - IR drop at 1.25 times, VDD / VSS
     - 0.32% / 0.31%
     - 0.29% / 0.31%
   * - supply EM, worst ratio to the derated limit
     - no figure
     - 0.386
   * - clock trunk width ratio
     - 1.00
     - 2.000
   * - DRC markers counted
     - 0
     - 2,287, all on the pad straps (corrected)
   * - cells placed
     - 45,661
     - 45,895

The worst setup path of the run is the scan input of chain 8, from
``adc_data[8]`` through ten hold buffers into the scan data pin of
``u_core.u_host.u_spi.miso_reg``, which sign-off times in func mode with
``scan_en`` held low. The worst functional path has 1.01 ns
(``u_sequencer.scale[6]`` to ``sticky``).

The flow's own report after the ECO reads hold +0.127 ns at the fast corner
against sign-off's +0.117 ns, and +0.253 ns at the slow corner against
+0.320 ns. The binding corner now agrees within 11 ps. At the slow corner the
flow stays 67 ps on the safe side, which was not traced further.

The run wrote ``runs/signoff.csv`` (20 figures). Its figures do not depend on
the straps, so the release run on the corrected layout is held to it.
