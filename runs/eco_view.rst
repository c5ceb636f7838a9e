ECO stage timing view
=====================

The ECO stage's own reports disagreed with the fresh extraction that the
timing reports and sign-off use. We measured the repair's view against the
fresh one on the same routed database (``5_2_route.odb`` of the release
builds), per endpoint, with the stage's constraints (``func.sdc`` with the
scan ports free). The router's repair loop reported setup +0.240 ns and hold
-0.607 ns on the four-band chip at its start, and the same session timing the
fresh corner copies read +0.675 and +0.101 ns.

Causes
------

Each cause was measured by changing one thing at a time in a timing session
of ``5_2_route.odb`` (four-band chip, slow corner).

.. list-table::
   :header-rows: 1

   * - Cause
     - Worst setup
     - Largest endpoint shift
     - Endpoints shifted over 20 ps
   * - Bond pad metal on the 41 port nets (1.596 pF each, and 32 ohm more
       on input pads), when the extraction runs with the pad library loaded
     - +0.918 to +0.240 ns
     - setup -3.33 ns (``spi_miso``), hold -1.37 ns (``miso_reg`` SCE)
     - 10,479 setup, 6,570 hold
   * - No corner scaling (one model serves both corners)
     - +0.675 to +0.918 ns
     - setup +0.62 ns (``u_accum[2]`` address pin), hold -0.34 ns
     - 17,238 setup, 14,084 hold
   * - Selective extraction (the loop adds ``-selective``)
     - unchanged
     - setup -0.092 ns (``u_sequencer.sticky``, the fresh worst endpoint)
     - 8,153 setup, 2,239 hold
   * - Cut resistance of ``flow/cut_resistance.tcl`` left out
     - +0.240 to +0.202 ns
     - setup +0.18 ns, hold -0.13 ns
     - 11,001 setup, 8,033 hold

The stage sources the cut resistance, so that one was not a cause of the
difference. Reading the pad-metal extraction through SPEF gave the loop's
figures exactly (+0.2397 and -0.6075 ns), so the hand-over inside the
session added nothing. ``read_spef -pin_cap_included`` did not take the pad
metal off. Apart from the port nets, the extraction with Liberty loaded
matched the one without it on every net to within 0.1% of resistance. With
the SRAM Liberty missing, 2,882 nets came out about 2% higher, which is the
likely source of the 2% that ``flow/finish.mk`` mentions. We found no option
of the loop's extraction that leaves out the pad metal or scales a corner.

A first version of the fix repaired on the fresh copies but wrote its view
after routing without extracting again. The router's hold repair padded
endpoints that met hold narrowly (one cell resized, 85 nets rerouted), and
the closing check then found ``pad_data[11]`` hold 42 ps lower than the view,
so it failed. The stage now extracts again after each round.

Fix
---

The stage widens the trunk, writes the database and extracts it in a session
without Liberty (``flow/extract.tcl``), reads the corner copies and repairs on
them with plain repair commands. It repeats this for up to two rounds and
stops once setup is met and hold meets 0.05 ns. After the fillers it writes
each endpoint's slack at the slow corner. ``make eco-close`` then extracts
``5_route.odb`` afresh and compares. It fails with FLW-0554 where either
check's worst slack, or any of the ten worst endpoints of either view,
differs by more than 20 ps.

Results
-------

ECO on the release databases, func constraints with the scan ports free.
The fresh figures are the closing check's, and hold is the worst of both
corners unless a corner is given.

.. list-table::
   :header-rows: 1

   * - Chip and run
     - ECO before (setup, hold)
     - ECO after (setup, hold)
     - Fresh setup, slow
     - Difference
     - Fresh hold, slow and fast
     - Hold buffers
   * - lacewing, loop
     - +0.675, +0.101
     - +0.240, +0.113
     - +0.556
     - -0.316
     - +0.307, +0.112
     - 107
   * - lacewing, fixed
     - +0.675, +0.101
     - +0.675, +0.101
     - +0.675
     - 0.000
     - +0.262, +0.101
     - 0
   * - lacewing5, loop
     - +0.823, +0.082
     - +0.864, +0.116
     - +0.822
     - +0.042
     - +0.353, +0.112
     - 75
   * - lacewing5, fixed
     - +0.823, +0.082
     - +0.823, +0.082
     - +0.823
     - 0.000
     - +0.158, +0.082
     - 0

The loop's hold buffers sat on paths that met hold in the fresh view
(``miso_reg`` SCD read -0.607 ns in the loop and +0.753 ns fresh), and they
cost the four-band chip 0.119 ns of setup. ``make timing-final`` on the new
final layouts gives func setup +0.675 and +0.823 ns at the slow corner, and
hold +0.101 and +0.082 ns at the fast corner.

Both layouts change. ``5_route.def`` and ``6_final.def`` differ from the
release builds. The four-band chip has 107 hold buffers fewer, and 104
components and 108 nets fewer in all (184,726 components). The derivative has
75 hold buffers, 76 components and 75 nets fewer (204,403 components). Two ECO runs
from the same inputs wrote the same ``5_route.def``, byte for byte.

The bad case (``make eco-view-case``) builds the loop's view of
``5_2_route.odb`` and must fail the closing check::

    ECO view setup slow worst: repair +0.240, fresh +0.675, difference -0.435 ns
    ECO view hold slow worst: repair -0.608, fresh +0.262, difference -0.870 ns
    [ERROR FLW-0554] the repair's view and the fresh extraction differ by more than 20 ps in 29 places

Not run or still open
---------------------

- No sign-off was run on the new layouts. Fast-corner hold is now +0.101 and
  +0.082 ns without the loop's buffers, and sign-off has read hold up to
  19 ps away from the flow.
- The rounds run repair only when setup or hold misses, so limits alone start
  no repair. On both chips the only limit violations are the pad pins under
  the board load, which the loop also left (61 pins).
- The new repair path made no change on either chip. A database that needs
  repair, such as the 125 MHz grade, has not been through it.
- The comparison covers the slow corner and the ten worst endpoints of each
  check. Fast-corner hold is reported but not compared.
