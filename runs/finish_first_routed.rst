Finishing of the first routed database
======================================

The first routed database with its ECO and fillers (``5_route.odb``, zero
router violations) went through the finishing steps of ``flow/finish.mk``:
the final database and DEF, the GDS with cells, pads, bond pads, SRAMs, seal
ring and fill, the hand-off views and the picture. The kit's DRC deck then
ran on the GDS as a rehearsal of sign-off's own.

Commands, each with the routed database held as it was::

    make final-db gds views picture-final
    make drc

GDS
---

The DEF is streamed with the layouts of every cell, and the macros' LEF
abstracts are never used. The SRAM layouts bring 32 empty leaf cells, which
are empty by design and allowed. The seal ring script swaps width and
height: the first trial gave a ring of 3,360 x 2,400 um, so the make include
passes the die's sizes crosswise, and the ring now covers (0, 0) to
(2400, 3360). The pin shapes land on datatype 2 through the platform's
layer map, which the deck reads, so no copy to another datatype is needed.

The kit's metal fill took 6.6 minutes on a placed trial and about 10 on the
routed GDS. The densities were measured with KLayout after the kit's metal
fill, and the fill script then added the Activ and GatPoly fill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn
     - Fill
     - Rule
   * - Activ
     - 29.1%
     - 7.2% (own fill)
     - at least 35%
   * - GatPoly
     - 10.4%
     - 2.6% (own fill)
     - at least 15%
   * - Metal1
     - 27.1%
     - 13.3%
     - 35% to 60%

The fill goes only outside the outlines of cells, pads, bond pads and SRAMs,
and those leave 1.42 mm2 free. The 445,907 filler cells cover 1.60 mm2 of
the core and hold no Activ and no GatPoly, so GatPoly cannot reach its 15%
from fill alone.

Views
-----

``make views`` wrote the GDS, the abstract LEF (2400 x 3360 um, 45 pins on
the bond pads), the netlist, one SPEF and one Liberty file per corner, each
corner in its own session. The clock-to-output of ``out_valid`` reads
6.41 ns at the slow corner, 3.97 ns at the typical one and 2.74 ns at the
fast one. Every timing model warns that path exceptions with ``-through``
or ``-to`` are left out. The platform has one set of extraction rules, so
the SPEF is the same for all corners.

DRC rehearsal
-------------

``make drc`` ran the kit's deck with its main rules and density, without
the extra rules, on the GDS before the added Activ and GatPoly fill, in four
parts of one thread each. Every table of the main rules came out clean
except three, and the angle table had not finished after 30 minutes::

    6412 markers in 6_final_lacewing_offgrid   metal1_pin_Offgrid
     990 markers in 6_final_lacewing_pad       Pad.fR on Metal2 to TopMetal2
      21 markers in 6_final_lacewing_density   AFil.g, AFil.g2, GFil.g, M2Fil.h to M5Fil.h

Every Pad.fR marker lies 140 to 175 um from the die edge, where each bond
pad meets its I/O cell. This is the kit's own pair, which sign-off notes and
does not count.

The off-grid markers sit on Metal1 pin shapes inside the SRAMs (for
example at (1997.721, 2846.52) um in ``u_accum[1]``) and the pads' clamp
cells, whose layouts are the kit's. Whether sign-off counts them is not
yet known.

The density markers are real:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - AFil.g, global Activ at least 35%
     - 1
     - die, 29.1% drawn
   * - GFil.g, global GatPoly at least 15%
     - 1
     - die, 10.4% drawn
   * - AFil.g2, Activ at least 25% in 800 um windows
     - 2
     - south-east, x 1200 to 2400 um, y 400 to 1200 um
   * - M2Fil.h to M5Fil.h, metal and fill at least 25% in 800 um windows
     - 7, 5, 3, 2
     - the logic between y 800 and 2800 um

The kit's metal fill uses large squares, which find little room between the
routes in the logic. The added Activ and GatPoly fill covers 7.2% and 2.6%
of the die, which by a separate count lifts Activ to about 36% and GatPoly to about
13%.

The deck's Activ:filler and GatPoly:filler tables then ran on a first
version of the fill script, which kept 40 um from the die edge. They gave four
GFil.d markers, all at the two upper corners of the seal ring, about 45 um
in from both edges, where the ring is chamfered. The band is now 50 um, and
that version has not been run through the deck.

Open and unchecked
------------------

- GatPoly stays below 15% and the metal windows over the logic below 25%.
  Decap cells in place of part of the empty fillers, inserted before
  detailed routing, add Activ and GatPoly inside the core, and a finer metal
  fill between the routes would raise the metal windows.
- The density tables have not run on the GDS with the added Activ and GatPoly
  fill, so its gain is from a separate count, not from the deck, and the filler tables have
  not run on the 50 um band.
- The angle table of the rehearsal was stopped after 30 minutes.
- The extra rules of the deck were left out.
- The SPEF has no separate maximum and minimum RC.
