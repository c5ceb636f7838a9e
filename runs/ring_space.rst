Core ring space on TopMetal2
============================

The north and south core rings of every chip were 9 um wide and 3 um apart
on TopMetal2 along the whole edge: 1,704 um on the four-band chip, 1,834 um
on the derivative and 1,714 um on the speed grade. The kit's recommended rule
TM2.bR asks for 5 um beside a TopMetal2 line over 5 um wide where the two run
side by side for more than 50 um. Sign-off's DRC passed it, so releases 1.4
and 1.4.1 signed off with it.

Finding it
----------

On the four-band chip's sealed base GDS (before fill, built from
``0effc55``):

- the kit's deck with recommended rules on, ``run_drc.py
  --table=topmetal2 --table=pad --table=mim --table=npnsubstratetie``, ran
  TM2.bR and gave no marker for it (990 markers in all, every one Pad.fR,
  the recommended exit length of the pad cells' own metal);
- the same two-layer check in KLayout's Python interface gave none either;
- ``scripts/tm2_space.py``, written for this, printed exactly the two ring
  spaces::

      TM2.bR at (1189.92, 2992.14): space 3.000 um over 1704.0 um
      TM2.bR at (1189.92, 338.04): space 3.000 um over 1704.0 um
      tm2_space: FAIL, 2 spaces under 5 um beside a line of 5 um or more over a run of more than 50 um, 166 TopMetal2.drawing polygons

The Pad.fR markers lie in the kit's pad cells and were left alone.

Fixes tried
-----------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - ring spacing 5 um in ``flow/grid.tcl``, base rebuilt
     - TopMetal2 check passed, but the grid is an input of placement: the
       XOR of the sealed GDS against the untrimmed one found 11 of 29
       compared layers different (Activ, GatPoly, Cont and the rest), so
       the base no longer held release 1.4's cells and the metal change
       lost its meaning. Dropped.
   * - ``flow/ring_space.tcl`` after the trunk via stage: 1 um off each
       facing edge of the four TopMetal2 ring wires
     - four-band chip: the XOR of the sealed GDS against the untrimmed one
       found 1 of 29 compared layers different, TopMetal2 (Metal1 to Metal5
       are not compared by the script); the stage compare counted 4
       TopMetal2 shapes removed and 4 added and nothing else. The check
       passed on all three bases. The derivative's metal change then
       stopped in its trunk via stage on one router marker, a 0.61 um
       notch on TopMetal2 between a pad strap and a stripe via on the north
       VDD ring, which the kit's TopMetal2 table also flagged as TM2.b.
   * - the step keeps a piece of the strip shorter than the 2 um spacing,
       between two shapes of the net or at a wire's end
     - 8, 9 and 8 pieces kept (four-band, derivative, speed grade); on the
       four-band base the stage compare counted 4 TopMetal2 shapes removed
       and 12 added and nothing else; the
       kit's TopMetal1 and TopMetal2 tables with recommended rules gave 0
       markers on each rebuilt base, and the TopMetal2 check passed on each

Sign-off
--------

Each chip was built in a clean clone at ``35a9d69`` with ``build/`` empty
and signed off with ``make signoff DESIGN=... SIGNOFF_CONFIG='signoff/....toml
--record'``. On each metal change the ring space step found no pair under
5 um and changed nothing, and the stage compare counted no changed shape.

.. list-table::
   :header-rows: 1

   * - Chip
     - Sign-off
     - Own and metal checks
     - Setup func slow, hold fast
     - IR at 1.25 times VDD, VSS; worst EM ratio
     - Run
   * - ``lacewing``
     - SIGNOFF PASS, 30 passed
     - all passed, ``tm2_space`` PASS (166 polygons)
     - +0.250, +0.098 ns
     - 0.392%, 0.307%; 0.5276
     - 96 min, beside the landing check and the derivative's killed run
   * - ``lacewing5``
     - SIGNOFF PASS, 30 passed
     - all passed, ``tm2_space`` PASS (170 polygons)
     - +0.577, +0.079 ns
     - 0.268%, 0.277%; 0.3746
     - 58 min, alone
   * - ``lacewing_125``
     - SIGNOFF PASS, 30 passed
     - all passed, ``tm2_space`` PASS (168 polygons)
     - +0.186, +0.101 ns
     - 0.317%, 0.305%; 0.3745
     - 70 min


The timing and power figures are those of the runs at ``a837008``, and
``--record`` left ``runs/signoff.csv`` as it was. The IR drop at 1.25 times
moved by 0.001 points at most (four-band VDD 0.391% to 0.392%, derivative
VSS 0.276% to 0.277%), and the worst supply EM ratios round to those runs'
0.528, 0.375 and 0.375. The derivative's sign-off was killed for memory
twice, first beside the four-band chip's run and the landing check, then
beside the speed grade's run. It was run a third time alone in the same
clone, which rebuilt nothing but the views.

Not run: ``signoff run --release`` on these builds, and the kit's whole deck
with recommended rules on (its TopMetal1 and TopMetal2 tables ran on the
three bases). The Pad.fR markers of the pad ring were left as they are.
