Own sign-off checks
===================

The sign-off command does not measure four of the chip's targets: current
density in the supply grid, the clock trunk, the scan chains and unknown
control outputs after reset. A fifth script compares the metal-only trunk
via and ring space stages with the databases they start from, and a sixth
holds the final GDS to the kit's wide-line space rule for TopMetal2, which
the sign-off DRC did not flag on the core rings. The scripts below cover them. Each one
exits non-zero with a line that starts with its name and ``FAIL`` when a target
is missed, and also when an input is missing, cannot be parsed or holds
nothing to judge. Each was seen to pass on a good input and to fail on a bad
one from ``tests/cases/checks``.

.. list-table::
   :header-rows: 1

   * - Script
     - Target
     - Figure
   * - ``scripts/supply_em.py``
     - every supply wire and via below 60% of the LEF's DC limit at 1.25
       times the workload's power
     - ``supply_em_derated_ratio``
   * - ``scripts/clock_trunk.py``
     - ``adc_clk`` trunk at least twice the default width, two cuts in every
       via, current below 60% of the same limit, the spacing of its own rule
       to every other net
     - ``clock_trunk_width_ratio``, ``clock_trunk_min_cuts``,
       ``clock_trunk_rms_ratio``, ``clock_trunk_spacing_ratio``
   * - ``scripts/eco_compare.py``
     - trunk via and ring space stages, no component, pin, connection or
       shape below Metal1 changed
     - ``eco_changed_instances``, ``eco_changed_pins``,
       ``eco_changed_shapes_base``, ``eco_changed_shapes_metal``
   * - ``scripts/tm2_space.py``
     - no TopMetal2 space under 5 um beside a line of 5 um or more over a
       parallel run of more than 50 um (the kit's rule TM2.bR)
     - none; each space is printed with its place, gap and run
   * - ``tests/scan/run_scan.py`` with ``scan_shift_tb.sv``
     - every chain shifts a flush pattern in exactly its length
     - ``scan_failed_chains``
   * - ``tests/xprop/xprop_tb.sv``
     - no control output unknown after reset, RTL and netlist
     - ``xprop_unknown_samples``

The supply EM ratio is to the derated limit (60% of the LEF's), so it fails
at 1.0 and above. The clock trunk's ratios are to the full LEF limit and fail
at 0.6 and above.
Pad counts per edge and the die aspect are held by the floorplan check and
are not repeated here. The simulator command lines are in ``tools/checks.mk``.

Supply current density
----------------------

The sign-off run leaves the current of every segment and via of each supply
net in ``build/signoff/lacewing/ir/VDD.current.csv`` and ``VSS.current.csv``,
in amperes, at the workload's power. The script multiplies each current by
1.25 and compares it with the ``DCCURRENTDENSITY AVERAGE`` value of its layer
in the technology LEF (mA per um of width for a metal, mA per cut for a cut
layer).

.. list-table::
   :header-rows: 1

   * - Layers
     - LEF limit
     - 60% of it
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
   * - TopMetal1, TopMetal2
     - 15, 16 mA/um
     - 9, 9.6 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.24 mA per cut
   * - TopVia1, TopVia2
     - 1.4, 10 mA per cut
     - 0.84, 6 mA per cut

The header of a current file is read by name. The script knows the columns
layer, two end points and current of each node pair (``Node0 Layer`` to
``Current``, as the sign-off command writes them, or ``layer``, ``x0`` and so
on), with an optional width, and refuses any other column. A line with the
wrong number of fields, a value that is not a finite number, or a layer that
is not a metal of the technology LEF fails the check, and so does a missing
file.

The current files give no width, so the script takes the geometry from the
DEF of the same run (``build/signoff/lacewing/layout/final.def``): the net's
special wires, its via arrays, and the supply pins of placed cells, pads and
SRAMs from their LEFs.

- A wire segment takes the width across it of the widest shape that holds
  both its ends. Where no single shape holds it, the width is the narrowest
  along it of the widest shape at each point, and a slanted piece inside a
  pin takes the smaller side of the shape at its narrower end.
- The grid analysis splits one via array into many connections between nodes
  of its two metals. Each via segment goes to the array of the cut layer
  between its metals that lies nearest both its nodes, within 5 um, and the
  array's current is the sum of its connections' currents, against the
  array's cut count. The sum of magnitudes errs high where current circulates
  through an array.
- A segment that no shape covers, or a via segment with no array, fails the
  check, and the first ten are printed.

Shapes are matched in numpy through a join on 2 um bins (10 um on Metal5 and
the top metals). The landed layout, with 2.1 million segments, takes under a
minute and 0.7 GB.

Every segment is named by the structure it lies on:

.. list-table::
   :header-rows: 1

   * - Structure
     - Shapes
   * - pad connections
     - special wires that reach outside the net's core ring box, and via
       arrays that do
   * - pad cells
     - supply pins of pad cells and bond pads, from their LEFs
   * - ring
     - ``SHAPE RING`` wires and the TopVia2 arrays on them
   * - stripes
     - other TopMetal1 and TopMetal2 wires and the TopVia2 arrays between them
   * - SRAM straps
     - Metal5 wires over a placed SRAM, and the Via4 and TopVia1 arrays on them
   * - SRAM pins
     - SRAM supply pins, from their LEFs
   * - stacks
     - the other via arrays (Metal1 to TopMetal1) and their metal
   * - rails
     - ``SHAPE FOLLOWPIN`` wires
   * - cell pins
     - standard cell supply pins, where no special wire holds the segment

A segment takes the structure of the widest special wire or via metal that
holds it, or else of the widest pin. So a strap's via that lands on a pad
cell's bus makes that bit of the bus a pad connection.

The script prints the worst ratio per layer and per structure, with the
number of segments, and the ten worst places with their net, current, width
or cuts and coordinates, then ``FIGURE supply_em_derated_ratio``. Given
``--out DIR`` it writes the same figures to ``DIR/supply_em.csv``, one row per
layer, structure and worst place.

The good and bad cases run from the repository's root, and the first passes
while every other fails with its own message::

    CASES=tests/cases/checks
    CASE_LEF="--tech-lef $CASES/tech_excerpt.lef --lef $CASES/tech_excerpt.lef"
    python3 scripts/supply_em.py --ir-dir $CASES/em_good --def $CASES/em_small.def $CASE_LEF
    for name in em_bad em_array em_header em_parse em_layer em_unmatched em_missing; do
        python3 scripts/supply_em.py --ir-dir $CASES/$name --def $CASES/em_small.def $CASE_LEF \
            && echo "$name passed, which it must not"
    done

The whole layout runs with the kit's LEFs::

    python3 scripts/supply_em.py --ir-dir build/signoff/lacewing/ir \
        --def build/signoff/lacewing/layout/final.def --out build/supply_em

Clock trunk
-----------

The trunk is the net on ``u_pad_adc_clk/p2c`` in the routed DEF, from the pad
to the first buffer level. Every routed wire of it must be at least twice the
LEF's default width of its layer. The width of a wire is that of the net's
non-default rule on its layer, or the default where the net has no rule, the
rule does not name the layer, or the wire is tapered.

The current is the RMS current of the switched charge, as the specification
derives it. Each edge moves C V in a triangular pulse as long as the pad's
transition t, once each way per period T, so

   I_rms = 1.25 x 2 C V sqrt(2 / (3 t T))

with C the net's capacitance from the sign-off run's parasitics plus the
input capacitance of its loads from their Liberty, V = 1.32 V (the fast
corner), t = 0.07 ns (shorter than the pad gives at this load, so the current
errs high) and T = 10 ns. The whole current is taken in every wire and via of the trunk,
which is exact next to the pad and pessimistic further out. The ratio of each
wire is I over the limit times its width, and of each via I over the limit
times its cuts. Every via must have at least two cuts, counted from the
via's definition in the DEF or the technology LEF.

This current is held to the DC limit, as the specification asks, although a
clock wire carries a current of both signs with no average. The LEF gives no
RMS or peak limit for these layers, and Joule heating follows the RMS
current, so the DC limit at the same derating is the only bound that the kit
offers, and it errs on the safe side because a conductor tolerates more
alternating than direct current.

The trunk must also keep the spacing of its non-default rule, read from the
DEF's ``NONDEFAULTRULES`` section (0.36 um on Metal1 and 0.42 um on Metal2 to
Metal5 for ``clock_trunk``), to every other net. The script draws every
wire of the trunk at its rule's width, with half a width past each end, and
every via from its definition in the DEF or the technology LEF. It draws the
wires, vias and special wiring of the other nets in the same way, within
2 um of the trunk plus the largest rule spacing, and reports the smallest
distance on each layer. The figure is the smallest ratio of that distance to
the rule's spacing, and it fails below 1.0, or where the rule gives no
spacing on a layer of the trunk. Cell pins and obstructions are not in the
DEF's nets, so they are held by the trunk via stage on the database instead.

Until commit ``127ae79`` the script skipped the statement after a ``RECT``
patch, so the 46.7 um Metal5 run of the trunk was missing from its lengths:
it reported 18.7 um for 65.4 um. The run has the net's rule, so the width and
current ratios of release 1.0 were right. The good case now holds a Metal1
patch before a 100 um Metal2 wire, which the old parser gave to Metal1
(102 um of Metal1 and 70 um of Metal2, against 2 um and 170 um now).

The cases run from the repository root, each with the same parasitics and
Liberty::

    python3 scripts/clock_trunk.py --def tests/cases/checks/trunk_crowded.def \
        --spef tests/cases/checks/trunk.spef --lib tests/cases/checks/trunk_cells.lib

Trunk via stage against its input
---------------------------------

The trunk via stage may only change metal. ``make eco-compare`` has the
router write the stage's input and output databases (``5_route.odb`` and
``5_5_trunk.odb``) as DEF, and ``scripts/eco_compare.py`` compares the two.
Fill and fillers are added after the stage, so the final GDS is not
compared. The check fails when any of the following differs:

- a component's master, place, orientation, status or attributes, or a
  component added or removed
- a pin, with its ports
- the pins that a net connects
- the die area, a row or a placement blockage
- a shape on any layer other than Metal1 to TopMetal2 and their vias

Wires are compared as path segments with their width, rule and extensions,
and vias as uses at a place. A via use that differs is drawn from its
definition in the DEF or the technology LEF, so that its landings and cuts
count on their own layers, and a via defined in neither fails the check. The
script prints the shapes removed and added on each metal and via layer.
Shapes are compared as drawn, not merged, so a landing that grows inside a
cell pin counts as changed although the merged Metal1 stays the same.

The cases come from ``tests/cases/eco/make_cases.py`` and run with ``make
eco-compare-cases``. The good case turns two vias of a clock net into the
kit's double-cut vias and adds a jog to a Metal2 wire, and passes with 17
changed shapes on Metal1 to Metal3 and Via1 to Via2. Each bad case is the
good case with one fault, and must fail on it.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Message
   * - ``moved``
     - ``u_second`` 0.48 um to the right
     - ``moved u_second``
   * - ``flipped``
     - ``u_second`` at N in place of FS
     - ``flipped u_second``
   * - ``remastered``
     - ``u_first`` as ``sg13g2_buf_2``
     - ``remastered u_first``
   * - ``base``
     - a GatPoly rectangle on net ``VDD``
     - ``added on GatPoly``
   * - ``port``
     - pin ``clk_in`` 0.48 um to the right
     - ``pin clk_in changed``
   * - ``rewired``
     - ``clk_in`` drives ``u_second`` in place of ``u_first``
     - ``net clk_in connects other pins``
   * - ``unknown_via``
     - a via that neither the DEF nor the LEF defines
     - ``via Via2_DC9X is defined neither in the DEF nor in the LEF``

The ring space stage (``5_5_trunk.odb`` to ``5_6_rings.odb``) is compared
the same way. On the four-band chip's base at commit ``35a9d69`` it removed
4 TopMetal2 shapes and added 12 (the four trimmed rings and eight kept strip
pieces), and changed nothing else. On each metal change it changes nothing.

TopMetal2 wide-line space
-------------------------

The kit's recommended rule TM2.bR asks for 5 um between TopMetal2 lines
where at least one is wider than 5 um and they run side by side for more
than 50 um. Sign-off's DRC passed the core rings 3 um apart at releases 1.4
and 1.4.1. The kit's own deck runs the rule with recommended rules on, but on
the four-band chip's GDS with the rings 3 um apart (``run_drc.py
--table=topmetal2``) it gave no marker, and neither did its check written the
same way in KLayout's Python interface, so we do not rely on it for this
rule.

``make tm2-space`` runs ``scripts/tm2_space.py`` on the final GDS as one of
the own checks. It reads the rule's space, width and run from the kit's rule
values and the layer from the kit's layer table, merges TopMetal2, takes
every space or notch under 5 um over a projected run of more than 50 um, and
keeps those with an edge on a part of the metal that survives shrinking and
growing by half the width. It fails on any such space, on a GDS with no
TopMetal2 or more than one top cell, and on missing kit files.

On the sealed GDS of the four-band chip's base before the ring space step it
printed exactly the two spaces between the north and south rings, 3.000 um
over 1,704 um, at (1189.92, 338.04) and (1189.92, 2992.14). After the step
it passed on the final GDS of each chip's base. ``make tm2-space-cases``
(landing check) writes five small cases from ``tests/cases/tm2/make_cases.py``.
Two must fail with their one space printed: two 9 um lines 3 um apart over
100 um, and a 9 um and a 2 um line 4.9 um apart over 51 um. Three must pass:
9 um lines 5 um apart, 9 um lines 3 um apart over exactly 50 um, and 4.9 um
lines 3 um apart.

Floorplan rules
---------------

``scripts/check_floorplan.py`` holds a DEF and the flow settings to the
floorplan and scan targets: the die aspect, utilization by cells and macros
over the core box, the pads of each edge and their order, macro halos,
orientations and pin sides, supply wires over the cells, and the nine scan
chains traced from pad to pad. CI runs it on the placed DEF, where
utilization may read up to 1.5 points low because the clock tree and the
repairs are still to come. ``make checks-layout`` runs it on the final DEF
with ``--stage final``, where utilization must be 52% within half a point and
every signal wire and via must lie on Metal1 to Metal5. The bond pads'
TopMetal2 ports are pins, not wiring, and are not judged. On the final DEF of
the 2,380 x 3,332 um layout it reads 51.9% and 46,434 routed nets on Metal1
to Metal5.

The bad case ``tests/cases/floorplan/bad_layers.def`` routes one net on
TopMetal1 through a TopVia1. Among the pad and chain failures of a DEF this
small, it gives::

    $ python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad_layers.def --stage final
    FAIL 1 signal nets have wires on TopMetal1, such as net_high
    FAIL via TopVia1EWNS on ['TopMetal1', 'TopVia1'] joins 1 signal nets, such as net_high

Scan shift simulation
---------------------

The testbench drives the stitched netlist at its pins with ``scan_mode`` and
``scan_en`` high, ``rst_n`` high and ``spi_cs_n`` high, and clocks
``adc_clk`` (chains 0 to 7) and ``spi_sck`` (chain 8) together at the shift
period of 40 ns. Every chain k gets 48 bits on ``adc_data[k]``: 0011 repeated
for 16 bits, then zeros with a single one at bit 20 + 3k, so that a chain one
flop short or long, or two chains crossed, cannot match. Bit i goes in while
both clocks are low in cycle i and is expected on ``out_data[k]`` just before
the rising edge of cycle i + L, where L is the chain's length. That holds for
chains of rising-edge flops and for chains that start with falling-edge
flops, as the stitch orders them. Any mismatch, X or Z fails the chain.

The runner reads the chain lengths from the chain file of the stitch step,
one line a chain in the form ``chain 3: 781 flops``. A missing chain, a
repeated one or any other line fails it before the simulation. It runs the
simulator with the kit's cell, pad and SRAM models and without timing, and
passes only on exit 0 with the pass line and a report of all nine chains.
A bond pad model with no function is kept in ``tests/scan``.

Four-state simulation after reset
---------------------------------

The chip starts from X in four states. Following the reset rule of the
interface specification, ``rst_n`` and ``spi_cs_n`` start high, ``rst_n``
falls after time 0 and ``spi_cs_n`` rises after it. Reset is held for 20
``adc_clk`` cycles with the ADC bus running, and ``spi_cs_n`` is high when
``rst_n`` rises. The run then goes on for about 660 cycles, with one read
frame of address 0 in the middle. One nanosecond before every edge of
``adc_clk`` the bench samples ``out_valid``, ``out_chan``, ``irq``,
``out_clk``, and ``spi_miso`` while ``spi_cs_n`` is high. Any X or Z fails.
A run that shows no sample with ``spi_cs_n`` high, no forwarded clock or no
``out_valid`` pulse fails too, so that a bench stuck in reset cannot pass.
The same bench runs on the RTL and on the synthesized netlist.

Pinout
------

``scripts/pinout.py`` writes the pinout of the hand-off, ``doc/pinout.rst``,
from the final DEF and checks the pad ring on the way. A pad cell is a
component whose LEF class is an input, output or power pad, and its edge is
the die edge nearest its centre. Its bond pad is the ``bondpad_70x70`` on the
same edge whose centre lies within the pad cell's width, on the die side. The
signal is the port on the bond pad's net. The script fails, writes nothing and
exits 1 when:

- the DEF does not hold exactly 68 pad cells, a pad cell has no bond pad or
  more than one, or a bond pad belongs to no pad cell
- the order of an edge differs from the slot table in the section Pad ring of
  the specification, or the pad counts of an edge differ from its count table
- a signal pad's edge, direction or pad cell differs from the port table in
  the section Ports of the interface description, or a port is on no pad or
  on more than one
- a supply pad is bonded to a net other than the rail of its cell, or an
  output cell's name gives no drive strength

The script takes the cell sizes from the platform's pad and bond pad LEFs and
the die from the DEF, so the smaller die of the next layout needs no change.
It does not hold the bond pad pitch or the gaps between pads to the section
Pad ring. The final DEF has 90.0 um between bond pad centres on the east edge
(10 um gaps) and the die is 2,400 x 3,360 um, where that section gives 90.8 um
and the floorplan section a die of 2,410 x 3,374 um. The pinout is written by
``make pinout`` and is not part of the landing check or of ``make signoff``.

The cases in ``tests/cases/pinout`` are the pad ring of the final DEF, cut out
by ``cut_ring.py``, and two copies of it with a fault. A bad case::

    $ python3 scripts/pinout.py --def tests/cases/pinout/ring_swapped.def
    pinout FAIL west slot 4 holds adc_data[3] in the DEF, adc_data[2] in the specification
    pinout FAIL west slot 5 holds adc_data[2] in the DEF, adc_data[3] in the specification
    pinout FAIL 2 problems, nothing written
    $ echo $?
    1

These runs used the script of commit ``03b817b``.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Outcome
   * - ``make pinout``
     - ``build/lacewing/6_final.def``, die 2,400 x 3,360 um
     - pass, 68 pads each with one bond pad, ``doc/pinout.rst`` written
   * - good case
     - ``ring_good.def``
     - pass
   * - two pads exchanged
     - ``ring_swapped.def``, ``u_pad_adc_data_2`` and ``u_pad_adc_data_3``
       with their bond pads in each other's place
     - fail, west slots 4 and 5, exit 1
   * - bond pad missing
     - ``ring_bond_missing.def``, no bond pad on ``u_pad_rst_n``
     - fail, 67 bond pads for 68 pad cells, ``u_pad_rst_n`` without a bond
       pad, ``rst_n`` on no pad, north slot 5 without a signal, exit 1
   * - trial of the smaller die
     - ``build/next/placed.def``, a placed DEF at 2,380 x 3,332 um, read only
     - pass, smallest bond pad pitch 89.0 um on the east edge

Hand-off views
--------------

``make check-views`` holds the hand-off views to the final DEF, to a sign-off
run on the same DEF and to the kit, by the rules in the integration notes,
section Hand-off views. Each corner's timing model is held to the netlist view
timed flat (``flow/finish/check_views_flat.tcl``), which must first repeat
every port path of sign-off's timing facts within 5 ps; the integration notes,
section Checks of the views, give the reason and the bad cases. Its supply check also runs alone, on timing models
given as ``--model CORNER=FILE``. VDD is read from the ``nom_voltage`` of the
kit's core cell library of the corner, and VSS, IOVDD and IOVSS from the
``voltage_map`` of the kit's pad library of the corner, both under
``$PDK_ROOT/ihp-sg13g2/libs.ref``. A kit library that cannot be read fails
the check.

The cases in ``tests/cases/views`` are a minimal slow model in the form that
the router writes, and a copy of it whose IOVDD reads the core voltage, as
the models of release 1.0 did. From the repository's root the good case
passes, and the bad case gives::

    $ python3 flow/finish/check_views.py --model slow=tests/cases/views/supplies_iovdd_core.lib
    FAIL slow Liberty supplies_iovdd_core.lib: voltage_map VDD 1.08 V, VSS 0.00 V, IOVDD 1.08 V, IOVSS 0.00 V against sg13g2_stdcell_slow_1p08V_125C.lib and sg13g2_io_slow_1p08V_3p0V_125C.lib (IOVDD is 1.08 V, the kit's 3.00 V)
    1 checks failed
    $ echo $?
    1

These runs used the script of commit ``d1d62c2``.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Outcome
   * - good case
     - ``--model slow=tests/cases/views/supplies_good.lib``
     - pass
   * - IOVDD at the core voltage
     - ``--model slow=tests/cases/views/supplies_iovdd_core.lib``
     - fail, IOVDD 1.08 V against the kit's 3.00 V, exit 1
   * - good case at the wrong corner
     - ``--model typ=tests/cases/views/supplies_good.lib``
     - fail, VDD 1.08 V against 1.20 V and IOVDD 3.00 V against 3.30 V,
       exit 1
   * - no kit
     - the good case with ``PDK_ROOT`` empty
     - fail, the kit's core cell library not found, exit 1
   * - models of release 1.0
     - the three models of the release build, written before the IOVDD step
     - fail at every corner, IOVDD 1.08 V, 1.20 V and 1.32 V, exit 1
   * - ``make check-views``
     - the views of the release 1.0 layout with the IOVDD step
     - pass, figures in the integration notes

Results
-------

These runs were made while the flow had reached placement, with the RTL and
netlists present at the time.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Outcome
   * - scan, good case
     - ``scan_small.v``, nine chains of 1 to 4 kit flops, one behind a
       clock gate, one starting on a falling edge
     - pass
   * - scan, broken chain
     - copy made by ``break_chain.py --chain 1``, one flop bypassed
     - fail, chain 1 has 10 of 48 bits wrong
   * - scan, missing chain
     - ``scan_small_chains_missing.txt``
     - fail before simulation, no chain 8
   * - scan, placed netlist
     - ``build/lacewing/placed.v``, lengths from the stitch log (780 and 781
       flops on adc_clk, 143 on spi_sck)
     - pass, 0 failed chains
   * - scan, placed netlist broken
     - ``break_chain.py --chain 5 --position 400``
     - fail, chain 5 has 10 of 48 bits wrong
   * - four states, RTL
     - ``rtl/*.v``
     - pass, 0 of 1,319 samples unknown
   * - four states, synthesized netlist
     - ``build/lacewing/synth.v``
     - pass, 0 of 1,319 samples unknown
   * - four states, reset removed
     - copy made by ``remove_reset.py`` (``pair_count`` in ``adc_capture``)
     - fail, 1,264 of 1,319 samples with ``out_valid`` unknown
   * - supply EM, good case
     - ``em_good`` with ``em_small.def`` and ``tech_excerpt.lef``
     - pass, 0.710 of the derated limit (Metal1)
   * - supply EM, bad cases
     - ``em_bad`` (1.042 on Metal1), ``em_array`` (one via array split
       into three connections, 1.172 on Via1 while each alone is 0.39),
       ``em_header`` (unknown column), ``em_parse`` (a current of ``0.3
       mA``), ``em_layer`` (Metal3, which the excerpt lacks),
       ``em_unmatched`` (segment off every wire), ``em_missing`` (no folder)
     - fail, each with its own message
   * - supply EM, early database
     - the router's grid analysis of VDD on the early sign-off database,
       not the sign-off command's file
     - every one of 356,663 segments matched, worst ratio 1.41 of the full
       LEF limit on a Metal1 piece inside a cell pin, 0.27 on the wider
       metals (not a sign-off figure, earlier version of the script)
   * - supply EM, first routed layout
     - ``build/signoff/lacewing`` (no decap cells), 796,089 segments
     - pass, 0.356 of the derated limit on a Metal1 cell pin, in 19 s (the
       earlier version gave the same worst segment in 6 minutes)
   * - supply EM, landed layout
     - sign-off run of the layout of commit ``3eb4716`` with 125,000 decap
       cells, 2,132,671 segments
     - pass, 0.423 of the derated limit on a Metal1 cell pin, in 55 s (the
       earlier version ran past 15 minutes)
   * - supply EM, 52% outline
     - whole sign-off run of commit ``a0c1e19`` (``make signoff``), with the
       supply pad straps, 2,031,173 segments
     - pass, 0.386 of the derated limit on a Metal1 cell pin, pad
       connections 0.028, in 77 s
   * - supply EM, release 1.0.1
     - whole sign-off of commit ``7f094f2`` at the busy stretch's power,
       2,030,819 segments
     - pass, 0.381 of the derated limit on a Metal1 cell pin, pad
       connections 0.045
   * - supply EM, fast corner
     - ``signoff/lacewing_fast_power.toml`` run on the same layout, 69.05 mW
     - pass, 0.425 of the derated limit on a Metal1 cell pin (information)
   * - clock trunk, 52% outline
     - the same run's final DEF and typical parasitics
     - pass, width ratio 2.000 on all 18.7 um (65.4 um, the script's
       length fault above), current ratio 0.462 (a single-cut via at a
       buffer pin)
   * - clock trunk, good case
     - ``trunk_good.def`` with ``trunk.spef`` and ``trunk_cells.lib``, net
       ``data_0`` on Metal2 0.50 um from the trunk
     - pass, width ratio 2.0, two cuts, current ratio 0.483 (load of 48 fF),
       spacing ratio 1.190
   * - clock trunk, crowded
     - ``trunk_crowded.def``, the good case with ``data_0`` 0.30 um from the
       trunk
     - fail, 0.300 um on Metal2 against 0.420 um, spacing ratio 0.714
   * - clock trunk, default width
     - ``trunk_default_width.def``
     - fail, width ratio 1.0 and current ratio 0.966
   * - clock trunk, single cuts
     - ``trunk_single_cut.def``
     - fail, a via has 1 cut
   * - clock trunk, release 1.0
     - final DEF of commit ``80827e5`` rebuilt, with its views' nominal
       parasitics
     - fail, single cuts, current ratio 0.462 on the vias (0.231 on wires)
   * - clock trunk, trunk via stage
     - final DEF of commit ``1ebd057``, same parasitics
     - pass, width ratio 2.000 on 65.4 um, two cuts in all 10 vias,
       current ratio 0.231
   * - clock trunk, release 1.0.1
     - sign-off run's final DEF and typical parasitics
     - fail, Metal4 landing of the Via4 at the pad 0.305 um from net
       ``_021_``, spacing ratio 0.726
   * - clock trunk, trunk via stage with the rule's spacing
     - ``5_5_trunk.def`` of the stage run on the 1.0.1 ``5_route.odb``, the
       same parasitics
     - pass, Metal4 0.465 um from ``_021_``, spacing ratio 1.107
   * - clock trunk, release 1.1
     - final DEF and typical parasitics of the whole sign-off at ``c4c782d``
     - pass, width ratio 2.000, two cuts in all 10 vias, current ratio
       0.231, Metal5 1.170 um from ``VSS``, spacing ratio 2.786
   * - ECO compare, generated cases
     - ``tests/cases/eco/make_cases.py``
     - pass on ``good``, fail on each of the seven bad cases
   * - ECO compare, trunk via stage against its input
     - ``5_route.odb`` and ``5_5_trunk.odb`` of release 1.0.1
     - pass, 0 components, pins, connections and base shapes changed, 50
       shapes changed on Metal1 to Metal5 and Via1 to Via4, all at the
       trunk's 10 vias
   * - ECO compare, trunk via stage against its input, release 1.1
     - ``5_route.odb`` and ``5_5_trunk.odb`` at ``c4c782d``
     - pass, 0 instances, pins and base shapes changed, 50 shapes changed
       (Metal1 3 and 3 removed and added, Via1 0 and 3, Metal2 5 and 5,
       Via2 0 and 2, Metal3 5 and 5, Via3 0 and 3, Metal4 5 and 5, Via4 0
       and 2, Metal5 2 and 2)
   * - ECO compare against release 1.0, before commit ``b7d5a20``
     - final layout of commit ``1ebd057`` against commit ``80827e5``
     - pass, 0 components changed, 0 shapes off the metal stack, 676
       metal and via polygons changed (the trunk's vias and landings, and
       fill within 200 um of them)

Runs on the final layout
------------------------

The checks listed as not yet run in the first version of this document (the
clock trunk on a sign-off run of a routed database, the scan flush on the
final netlist with the stitch step's chain file, and the four-state run on
the routed netlist) are now part of ``make own-checks``. On the release 1.1
layout at commit ``c4c782d`` they gave: clock trunk PASS (figures above),
``scan: PASS, 9 chains flushed`` (chains 0 to 7 of 781 or 782 flops, chain 8
of 143) and ``xprop: PASS`` with 0 unknown samples on the RTL and on the
final netlist.

The five-band derivative
------------------------

``make own-checks DESIGN=lacewing5`` runs the same scripts on the
derivative's build (``build/lacewing5/``) and its whole sign-off run
(``build/signoff/lacewing5/``). Two checks are the derivative's own.

- ``python3 scripts/derive_top.py --check`` (``make derived-top``, in ``make
  test``) fails when ``rtl/lacewing5.v`` is not what the script writes from
  ``rtl/lacewing.v``. It was seen to fail on a copy with one line appended.
- ``make bench-3`` builds the derivative's bench on a three-band copy of its
  top and fails unless all seven runs end with ``BENCH PASS``. Given the
  five-band top with ``+bands=3`` it failed 6 of 7 runs.

On the derivative's layout at commit ``efae3ec``: equivalence of the final
netlist EQUIVALENT, ``scan: PASS, 9 chains flushed`` (chains 0 to 7 of 841
or 842 flops, chain 8 of 143), ``xprop: PASS`` on the RTL and the final
netlist, supply EM 0.384, clock trunk PASS (2.000 times, two cuts in all 10
vias, 0.232 of the limit, spacing 1.286 times the rule), floorplan rules
pass at 52.2%, views 0 checks failed, pinout PASS and ECO compare PASS (no
instance, pin or connection changed by the trunk via stage).

The speed grade
---------------

``make own-checks DESIGN=lacewing_125`` runs the same scripts on the speed
grade's build (``build/lacewing_125/``) and its whole sign-off run. The
supply EM check reads the IR files of that run, whose power is the busy
stretch at 125 MHz, and scales it by 1.25 like the other chips. The speed
grade's bench, the locked bench on vectors for 8 ns, and its checks
(``make derived-bench``, ``make bench-125``, ``make bench-125-case``) are
described in the verification plan.

The ECO's view of timing
------------------------

The ECO stage repairs on the corner copies of ``flow/extract.tcl``,
extracted afresh in a session without Liberty after each round, and ends
with ``make eco-close``. That target extracts ``5_route.odb`` once more,
times it as the timing reports do, and compares the slow corner's worst
setup and hold slack and the ten worst endpoints of each with the repair's
last view. It fails (``FLW-0554``) where any differs by more than 20 ps, and
the recipe then removes ``5_route.odb``. ``make eco-view-case`` builds the
view that the router's own repair loop takes of ``5_2_route.odb`` (bond pad
metal on every port net, one unscaled model for both corners) and passes only
if the check fails on it. On the four-band chip it read setup +0.240 ns and
hold -0.608 ns against +0.675 and +0.262 ns fresh, and stopped with
``FLW-0554`` (``runs/eco_view.rst``).


The metal-only change
---------------------

Release 1.4.1 adds checks of its own, which ``make metal-checks METAL=1`` and
the landing check run.

- ``scripts/gds_xor.py`` XORs the base's GDS and the change's, flat and
  layer by layer, on every layer/datatype present in either file except
  Metal1 to Metal5 and Via1 to Via4 with their pins, labels and fill, and
  compares the texts on the compared layers by string and place. It reads the
  layer names from the kit's layer properties at run time. It exits 0 only
  when every compared layer XORs to nothing, and a layer in one file only
  counts as a difference. ``make xor-cases`` must see it pass on the GDS
  against itself and against a copy with a Metal3 box added, and fail on a
  copy with one ``sg13g2_inv_1`` moved by one site (Activ, GatPoly and Cont
  differ) and on one with a TopMetal1 strap removed; ``make xor-cases-small``
  runs the same cases on a small chip of the kit's cells. The XOR merges
  each layer, so a shape drawn twice in one place is seen only in the shape
  counts, and it reads nothing of cell names or properties.
- ``scripts/eco_patch.py`` proves the patched base equal to the new netlist at
  every compare point before it writes a patch, and stops on an undecided
  proof, a type that runs out within reach, a register with a preset and a
  net that the patch would take over the fanout limit. ``make
  eco-patch-cases`` runs it on a small chip, where it must pass the good
  case and refuse a base without a spare flop, one without a spare within
  reach, a new register with a preset and a broken patch.
- ``flow/metal_eco.tcl`` stops if the instance count, or any instance's
  master, place or orientation, changed while the patch was routed.
- The saturation bench and the host unit test are described in the
  verification plan.
