Power integrity
===============

The core runs from VDD and VSS at 1.2 V, fed by six supply pads per rail
spread over the four edges. Each pad cell's core-side bus is joined to the
core ring by straps on TopMetal2 (3.33 um and 13.33 um wide). The ring is
9 um wide on TopMetal1 and TopMetal2. Inside it, 16 um stripes run every
100 um, vertical on TopMetal1 and horizontal on TopMetal2. Via stacks take
the TopMetal1 stripes down to the 0.44 um Metal1 followpins of the rows.
Over the SRAMs, 6 um Metal5 straps every 30 um meet the macros' Metal4 supply
pins and rise to TopMetal1.

The specification's targets hold at 1.25 times the power of the peak
workload:

- static IR drop within 2% per rail;
- every supply wire and via under 60% of the technology LEF's DC current
  limit, a derating for 15 years of continuous use at junction temperatures
  up to 125 C.

This is a draft. The figures come from the landed layout of commit
``3eb4716`` and will be refreshed from the closed layout.

Runs
----

Every figure below comes from one of two runs:

- the sign-off run of the landed layout of commit ``3eb4716``, whose output
  is ``build/signoff/new_layout``. Its report lists the checks placement,
  macros, grid, antenna, power and ir as passed and routing as open. Power
  and IR come from its ``report.json`` and ``power/`` folder.
- our supply EM script on that run's current files and DEF::

      python3 scripts/supply_em.py --ir-dir build/signoff/new_layout/ir \
          --def build/signoff/new_layout/layout/final.def --out build/supply_em

The tables are generated from both by ``scripts/power_tables.py`` and
included below section by section.
To refresh them after a new sign-off run::

    python3 scripts/power_tables.py --report build/signoff/lacewing/report.json \
        --em build/supply_em/supply_em.csv --out doc/power_integrity_tables.rst

Peak workload
-------------

The peak workload is the testbench's ``workload`` run, which the sign-off
power check simulates on the final netlist. Both ADC channels carry noise,
both tracking loops are closed, all bands run, the host starts a transform in
every interval that has a free slot, and the band-0 stream is on. The power
check annotated all 164,053 pins from that run, with ``adc_clk`` at 10 ns and
``spi_sck`` at 40 ns, at the typical corner (``typ_1p20V_25C``). Glitch power
is left out because the activity comes from a run without cell delays.

The power is the average over the whole run (2,294,724 ns and 122,395 nJ).
That run also holds the reset and the first intervals before the transform is
busy in every interval, so the busy stretch alone draws somewhat more. We
scale by 1.25 as the specification asks, and have not measured the busy
stretch on its own.

The groups are those of the power check: cells are its sequential and
combinational groups, the clock tree its clock group, the SRAMs its macro
group. The SRAM figure rests on the kit's typical-corner Liberty and is an
estimate.

.. include:: power_integrity_tables.rst
   :start-after: .. power-start
   :end-before: .. limits-start

Derated limits
--------------

The limit of a wire is its DC figure times its width, and of a via array its
figure per cut times its cuts.

.. include:: power_integrity_tables.rst
   :start-after: .. limits-start
   :end-before: .. drop-start

Static IR drop
--------------

The IR check feeds each rail over its six pad pins on TopMetal2 with ideal
supplies, and leaves out the pads' own current. Static drop scales with the
current, so the figures at 1.25 times are the run's drop times 1.25. The
sign-off limit is 1.6% at the workload's power, which is the specification's
2% at 1.25 times.

.. include:: power_integrity_tables.rst
   :start-after: .. drop-start
   :end-before: .. em-start

Supply electromigration
-----------------------

The script takes every segment of the IR check's current files, scales its
current by 1.25 and divides it by 60% of the LEF limit of its width or of the
cuts of its via array. A ratio below 1.000 passes. The method and its cases
are in the own sign-off checks document, section "Supply current density".
All 2,132,671 segments of both rails were judged, and the worst is 0.423, on
a Metal1 piece inside a standard cell's supply pin.

.. include:: power_integrity_tables.rst
   :start-after: .. em-start

The worst places are all inside cell pins on Metal1, where a narrow finger
of the pin (0.16 um to 0.27 um) carries the cell's own current. The grid's
own wires stay lower: rails at 0.299, stacks at 0.099 and every wider layer
under 0.07 of the derated limit, apart from the pad cells' TopMetal1 pins
(0.225).

What the analysis leaves out
----------------------------

- The pad cells' own buses are seen only as their LEF pin shapes. The IR
  check leaves the pads' own current out, so these buses and the straps carry
  the core's current only.
- The SRAMs' internal grids are not analysed. Each macro is a load at its
  Metal4 pins.
- Power is at the typical corner, with typical-corner Liberty for cells,
  pads and SRAMs. Leakage at 125 C, which is higher than the 0.11 mW of the
  typical corner, is not included.
- The current of a via array is the sum of the magnitudes of its
  connections, which errs high where current circulates through the array.
- Signal and clock nets are not part of this check. The clock trunk has its
  own check.
