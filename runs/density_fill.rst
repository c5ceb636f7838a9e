Density fill
============

The rehearsal of ``runs/finish_first_routed.rst`` failed the deck's density
rules on global Activ and GatPoly, on two Activ windows in the south-east and
on 17 Metal2 to Metal5 windows over the core. Both causes were fixed in the
layout and the finishing steps, the design was routed again from the tree
and the GDS was rebuilt.

Activ and GatPoly
-----------------

About 1.6 mm2 of the core was covered by ``sg13g2_fill_1`` and
``sg13g2_fill_2``, and the added Activ and GatPoly fill goes only outside cell
outlines, so GatPoly could not reach 15% from fill. ``sg13g2_decap_8`` and
``sg13g2_decap_4`` are now placed in every free gap of four sites or
more after global routing and before detailed routing
(``flow/route_decap.tcl``, the route stage's pre-detail-route hook). The
placer must close every gap, so gaps of one to three sites get fillers in the
same command, and these are deleted again at once to leave room for the
ECO's hold buffers. The decaps are joined to VDD and VSS by the design's
global connections. The ECO then fills the rest with the two empty fillers
as before.

The decaps were kept in the rows beside the SRAMs and the pads, because the
router and the ECO ran clean with them there::

    [INFO DPL-0001] Placed 143331 filler instances.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO RSZ-0032] Inserted 53 hold buffers.
    [INFO DPL-0001] Placed 17904 filler instances.

The detailed router started from 445 violations and ended at 0 after six
passes, and antenna repair left 0. After the ECO, which added 53 hold
buffers, 70 decaps were gone and none of the others had moved. This was
checked by comparing the positions of all decaps in ``5_2_route.odb`` and
``5_route.odb``.

.. list-table::
   :header-rows: 1

   * - Cells in the core
     - Before
     - After
   * - ``sg13g2_decap_8``
     - 0
     - 117,787
   * - ``sg13g2_decap_4``
     - 0
     - 7,581
   * - ``sg13g2_fill_2``
     - 435,361
     - 8,461
   * - ``sg13g2_fill_1``
     - 10,546
     - 9,505

Metal2 to Metal5
----------------

The failing windows lay over the logic and the SRAMs between y 800 and
2800 um. In a 100 um square of logic at (1300, 2100) um, Metal2 drawn
covered 7.1% and the kit's fill 2.1%, yet 47% of the square was free room at
least 1 um wide and 0.42 um from metal. The kit's script steps its squares
on one grid for the whole die, and between routes that grid seldom fits.
Custom squares and bars on a few offsets added only 9% there.

``flow/finish/fill.py`` now takes the free room itself on Metal2 to Metal5,
within the core's outline and over the SRAMs. It removes everything within
0.42 um of drawn metal, pins and the kit's fill, cuts the rest on a 5 um
grid with 0.42 um gaps, and keeps the parts at least 1 um wide. Parts that
come out closer than 0.42 um, or with a notch, are dropped. A first version
filled all it found and lifted Metal4 and Metal5 to 65% and 67% of the die,
over the global maximum of 60%. Each 200 um tile is therefore filled only up
to 40%, with the shapes taken spread over the tile. The script runs one
process a layer and takes five minutes::

    fill: Metal2 65836 shapes, 0.482 mm2 (6.0% of the die)
    fill: Metal3 54662 shapes, 0.466 mm2 (5.8% of the die)
    fill: Metal4 50552 shapes, 0.475 mm2 (5.9% of the die)
    fill: Metal5 41748 shapes, 0.397 mm2 (4.9% of the die)

Densities
---------

The deck's density rules on the new GDS (``run_drc.py --density_only`` on
four threads, 20 minutes) gave no marker::

    Activ      Density % = 40.22%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 16.18%  [Min = 15.00%]
    Metal2     Density % = 43.10%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 50.42%  [Min = 35.00%,  Max = 60.00%]
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The deck prints only global figures, so the windows below are from a separate
KLayout count, in 800 um windows stepped by 400 um from the origin. Before
are the deck's figures of the rehearsal.

.. list-table::
   :header-rows: 1

   * - Layer, drawn and fill
     - Before, global
     - Before, lowest window
     - After, global
     - After, lowest window
     - Rule
   * - Activ
     - 29.1% (about 36% counted with the added fill)
     - 23.9%
     - 40.2%
     - 27.7%
     - 35% to 55% global, 25% to 65% a window
   * - GatPoly
     - 10.4% (about 13% counted with the added fill)
     - no rule
     - 16.2%
     - no rule
     - at least 15% global
   * - Metal1
     - passed
     - passed
     - 47.0%
     - 34.5%
     - 35% to 60% global, 25% to 75% a window
   * - Metal2
     - passed
     - 20.6%
     - 43.1%
     - 31.7%
     - as Metal1
   * - Metal3
     - passed
     - 20.2%
     - 49.7%
     - 38.5%
     - as Metal1
   * - Metal4
     - passed
     - 22.0%
     - 50.1%
     - 38.5%
     - as Metal1
   * - Metal5
     - passed
     - 24.8%
     - 50.4%
     - 38.7%
     - as Metal1

The highest window is 56.7% (Metal5), and Activ's is 43.9%. On Metal2 to
Metal5 a separate check of the new fill found no shape under 1 um wide, none over 5 um,
none within 0.42 um of metal and no two fill shapes closer than 0.42 um,
the kit's included. The deck's main rules check only the 5 um limit and
the spacing to metal.

Timing
------

The decaps hold no signal pins, and timing stayed as it was. The flow's
report on ``5_route.odb`` (``make timing-eco``) reads setup +1.071 ns and
hold -0.055 ns at the slow corner and -0.018 ns at the fast one, the same
figures as before the decaps. Sign-off's timing
(``signoff run signoff/lacewing.toml --only timing -j 4``) passed::

    PASS  slack        39 of 39 items passed, 198 s
    figures: period_ns=10 setup_slack_ns=1.0577 hold_slack_ns=0.11191

Sign-off on the landed layout
-----------------------------

Two partial sign-off runs on the landed layout followed
(``--only placement,macros,grid,routing,antenna,power,ir`` and
``--only drc,lvs``)::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         11 of 11 items passed
    OPEN  routing      5 of 6 items passed      (top_layer: the bond pads, pending)
    PASS  macros       19 of 19 items passed
    PASS  power        4 of 4 items passed      power_mw=53.338
    PASS  ir           2 of 2 items passed      ir_drop_pct=0.257
    PASS  lvs          28 of 28 items passed

The density deck of that run wrote no marker, and neither did the extra
rule parts that had finished (extra1, extra2, extra4) nor the well rules.

Open and unchecked
------------------

- The DRC's main rules, the back-end rules with the recommended Pad.fR that
  the first layout broke, and three parts of the extra rules had not
  finished when this note was written, so the DRC has no verdict. The deck's
  own main rules on the new GDS (``build/density/drc_main``) had not
  finished either. Their 15 tables that had finished (among them Activ,
  GatPoly and their filler tables, ContBar, NWell, pSD, TopMetal1 and the
  TopMetal2 filler) had no marker.
- The fill's coupling to signal wires is not in any timing run, since
  extraction reads the DEF.
- The stage stamps checksum all of ``flow/config.mk``, so the change in its
  routing section also marks the tree stage stale. The run restarted
  from the route stage with the tree's database held (``make -o``).
