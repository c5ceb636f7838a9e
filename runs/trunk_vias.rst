Clock trunk vias
================

Release 1.0 drew the ``adc_clk`` trunk at twice the default width, but each
of its ten vias had one cut, three of them on the ``sg13g2_buf_16`` input
pins. At 0.185 mA RMS (1.25 times, at the fast corner's 1.32 V) a single cut
carries 0.462 of the LEF's 0.4 mA, 77% of the derated limit, while the wires
carry 0.231. The trunk via stage (``flow/trunk_vias.tcl``, ``make
trunk-vias``) starts from ``5_route.odb`` of the ECO and draws every trunk via
again as one of the kit's double-cut vias.

The side of the second cut follows a trunk wire that leaves the via, and a
stack of vias keeps the side of its lowest via. On a buffer pin the Metal1
landing must lie inside the 1.18 x 0.33 um pin, which leaves the side along
the pin. A check pass of the router then counts markers, and a via whose
marker involves only the trunk, a pin or a supply wire moves to its next
side. A last detailed route would move any other net, and none had to move.

The stage ran on the rebuilt database of release 1.0 (commit
``80827e5``, built in a clean clone with ``make eco finish``).

::

    Trunk via at (365.76, 1608.18): Via1_XY -> Via1_DC1R
    Trunk via at (367.68, 1600.62): Via1_XY -> Via1_DC1L
    Trunk via at (367.68, 1593.06): Via1_XY -> Via1_DC1L
    Trunk via at (365.76, 1608.18): Via2_YX -> Via2_DC1R
    Trunk via at (367.68, 1600.62): Via2_YX -> Via2_DC1L
    Trunk via at (367.68, 1608.18): Via3_XY -> Via3_DC1T
    Trunk via at (367.68, 1600.62): Via3_XY -> Via3_DC1L
    Trunk via at (320.16, 1600.125): Via3_XY -> Via3_DC1B
    Trunk via at (367.68, 1600.62): Via4_YX -> Via4_DC1L
    Trunk via at (320.16, 1600.62): Via4_YX -> Via4_DC1L
    Clock trunk _012_: every via has two or more cuts, 0 router markers

Two tries failed first, on a scratch copy of the database. The first wrote
the trunk's paths without the net's rule, so the whole trunk became taper at
the default width. Its second cut at the pad then left a 0.055 um Metal3
notch to the pad pin, which the router mended by routing the pad end again
with single cuts, and the stage's own check stopped it (``2 vias of the
clock trunk have one cut after routing``). The second added the check pass,
which moved that via to the pad side, and ended with no marker, but the DEF
showed every trunk path as ``TAPER``. With the rule restored on every path
the trunk kept its width, the first side fitted everywhere, and no marker was
left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trunk via stage
   * - vias, fewest cuts
     - 10, 1
     - 10, 2
   * - worst via, RMS current against the LEF limit
     - 0.462
     - 0.231
   * - worst wire, RMS current against the LEF limit
     - 0.231
     - 0.231
   * - width against the default
     - 2.000 on 65.4 um
     - 2.000 on 65.4 um
   * - trunk check (``scripts/clock_trunk.py``)
     - fails on the new two-cut rule
     - passes
   * - components changed, against release 1.0
     - 
     - 0 (``make eco-compare``)
   * - XOR polygons off the metal and via layers
     - 
     - 0
   * - XOR polygons on Metal1 to TopMetal2 and vias
     - 
     - 676, of which 22 drawn at the trunk and 654 fill
   * - nets rerouted (sign-off ``frozen``)
     - 
     - 1 (the trunk), 13 of 13 frozen items pass

The trunk figures come from the final DEFs with the views' nominal
parasitics (C = 57.3 fF). The XOR counts polygons after merging across
400 um tiles: on the drawn layers (datatype 0) Metal2 3, Via1 3, Via2 2,
Metal3 6, Via3 3, Metal4 2, Via4 2 and Metal5 1, all within the trunk's
box from (320.0, 1592.9) to (368.3, 1608.4) um. The fill layers differ in
a 200 um square around it, where the kit's fill was drawn again: Metal2
256, Metal3 375, Metal4 10 and Metal5 13 polygons.

The trunk check's length figure was wrong before this run: it skipped the
statement after a ``RECT`` patch and left out the 46.7 um Metal5 run, so it
reported 18.7 um for 65.4 um (``doc/checks.rst``, Clock trunk).

After the release runs, a measurement of the final DEFs with the LEF's via
shapes (a script not kept in the repository) found the Metal4 landing of
the Via4 pair at the pad end 0.305 um from net ``_021_``: above the LEF's
0.21 um, below the 0.42 um of the trunk's non-default rule. In release 1.0
the nearest landing was 0.520 um away. The stage picks a side by the
router's markers, and the router's check does not hold the trunk to its
rule's spacing, nor does sign-off's. The side along the Metal4 wire would
keep that landing inside the trunk; it was not tried, because it changes
the signed-off layout.

ECO compare against the stage's input
-------------------------------------

From commit ``b7d5a20`` the ECO compare holds the stage against its own input
instead of a rebuild of release 1.0, because the next release is laid out
anew (Own sign-off checks, Trunk via stage against its input). It reads DEFs
written from ``5_route.odb`` and ``5_5_trunk.odb``, so fill is not in it.
``make eco-compare`` on the databases of release 1.0.1 passed in 38 s. All
183,825 components, 45 pins and 46,484 nets were unchanged, no shape off the
metal stack differed, and every wire was the same. Only the ten trunk vias
of net ``_012_`` changed, all within (320.0, 1592.9) to (368.2, 1608.3) um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes removed
     - Shapes added
   * - Metal1, Via1
     - 3, 0
     - 3, 3
   * - Metal2, Via2
     - 5, 0
     - 5, 2
   * - Metal3, Via3
     - 5, 0
     - 5, 3
   * - Metal4, Via4
     - 5, 0
     - 5, 2
   * - Metal5
     - 2
     - 2

The first cut of each via stays in place, so the cut layers only gain. The
three Metal1 landings grow inside the buffer pins, which is why the XOR
against release 1.0 found no Metal1 difference.

Spacing of the trunk rule
-------------------------

The stage now reads the spacing of the trunk's non-default rule from the
database (0.36 um on Metal1, 0.42 um on Metal2 to Metal5) and gives a via a
side only where both landings keep it to every shape of another net: wires,
vias, special wiring, block pins, cell pins and cell obstructions. A landing
that lies inside a pin of a trunk buffer is not held to that buffer's own
pins and obstructions, because the 0.33 um pin leaves it no room. Each
Metal1 landing there is 0.355 um from the buffer's own obstruction, as in
release 1.0.1. When no side of a via keeps the spacing, the stage stops with
``FLW-0536`` and the distance of every side. After the last detailed route
it measures the trunk's smallest distance to another net on each layer and
stops with ``FLW-0537`` when one is under the rule.

The stage was run on ``5_route.odb`` of release 1.0.1 with two threads. It
turned the Via4 at the pad from ``Via4_DC1L`` to ``Via4_DC1T``, so its
second cut lies along the Metal4 wire. The other nine vias kept their sides.

::

    Trunk via at (320.16, 1600.62): Via4_YX -> Via4_DC1T
    Clock trunk _012_: every via has two or more cuts, 0 router markers
    Clock trunk _012_ spacing on Metal1: 1.085 um to pin DECAP_263_35/VDD, rule 0.360 um
    Clock trunk _012_ spacing on Metal2: over 5.000 um, rule 0.420 um
    Clock trunk _012_ spacing on Metal3: 1.700 um to pin u_pad_adc_clk/vdd, rule 0.420 um
    Clock trunk _012_ spacing on Metal4: 0.465 um to net _021_, rule 0.420 um
    Clock trunk _012_ spacing on Metal5: 1.170 um to net VSS, rule 0.420 um

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule
     - Release 1.0.1
     - Stage with the rule's spacing
   * - Metal1
     - 0.360
     - 1.085 (``DECAP_263_35/VDD``)
     - 1.085
   * - Metal2
     - 0.420
     - 6.635 (``VDD``)
     - 6.635
   * - Metal3
     - 0.420
     - 1.700 (pad pin ``vdd``)
     - 1.700
   * - Metal4
     - 0.420
     - 0.305 (``_021_``)
     - 0.465 (``_021_``)
   * - Metal5
     - 0.420
     - 1.170 (``VSS``)
     - 1.170

The figures are in um, measured on the databases with the stage's own
procedure over a window about 20 um around the trunk, wider than the
stage's 5 um. The input ``5_route.odb`` with its single cuts gives the same
figures as the new stage. The trunk check on the DEFs agrees on Metal4
(0.305 um and a spacing ratio of 0.726 for the release, 0.465 um and 1.107
for the new stage) and does not see cell pins.

``make trunk-vias-case`` is the bad case. ``tests/cases/trunk/crowd_pad_via.tcl``
adds a 0.2 um Metal4 strap of net ``_021_`` 0.52 um beside the Via4 at the
pad, 0.32 um from the trunk wire, which the LEF allows. The stage then
stops::

    [ERROR FLW-0536] no two-cut via at (320.16, 1600.62) on Via4 keeps the trunk
    rule's spacing: Via4_DC1L Metal4 landing 0.000 um from net _021_, Via4_DC1T
    Metal4 landing 0.415 um from net _021_, Via4_DC1R Metal4 landing 0.375 um
    from net _021_, Via4_DC1B Metal4 landing 0.331 um from net _021_

Release 1.1
-----------

Release 1.1 was laid out anew, so its trunk and its neighbours are routed
differently. At commit ``c4c782d`` the stage gave each of the ten vias its
second cut in one round, with no router marker, and measured (``5_5_trunk.log``)::

    Clock trunk _012_ spacing on Metal1: 1.085 um to pin DECAP_263_35/VDD, rule 0.360 um
    Clock trunk _012_ spacing on Metal2: over 5.000 um, rule 0.420 um
    Clock trunk _012_ spacing on Metal3: 1.700 um to pin u_pad_adc_clk/vdd, rule 0.420 um
    Clock trunk _012_ spacing on Metal4: 1.960 um to pin u_pad_adc_clk/vss, rule 0.420 um
    Clock trunk _012_ spacing on Metal5: 1.170 um to net VSS, rule 0.420 um

The trunk check on the final DEF gave a spacing ratio of 2.786 (Metal5,
1.170 um to ``VSS``), width 2.000 and two cuts in every via, and the ECO
compare gave no change below Metal1 and 50 changed shapes on the metal and
via layers (``runs/release_1_1.rst``). The bad case, built on the 1.1
database in the same way, still stops the stage::

    [ERROR FLW-0536] no two-cut via at (320.16, 1600.62) on Via4 keeps the trunk
    rule's spacing: Via4_DC1L Metal4 landing 0.000 um from net _021_, Via4_DC1T
    Metal4 landing 0.415 um from net _021_, Via4_DC1R Metal4 landing 0.375 um
    from net _021_, Via4_DC1B Metal4 landing 0.415 um from net _021_
