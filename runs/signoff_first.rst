First whole sign-off run
========================

The first routed layout (clock tree, routing and ECO as in
``runs/clock_tree_route.rst``, finishing as in ``runs/finish_first_routed.rst``)
went through the whole sign-off, ``signoff run signoff/lacewing.toml -j 8``,
on the RTL of commit ``1e9ce82``. Timing, the grid, IR drop, power and LVS
passed at the first attempt. Four checks failed.

Verdict by check
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants
     - pass (mutants: 3 survivors within the bars)
   * - placement, macros, grid, antenna, parasitics, corners
     - pass
   * - slack, clocks, electrical, sdc, constrained, exceptions
     - pass, 39 of 39 slack items in func and shift at three corners
   * - power, ir
     - pass
   * - lvs
     - pass, 28 of 28 items
   * - crossings
     - fail: 232 crossings with no entry
   * - equiv
     - fail: 6,305 of 6,387 registers differ from the synthesized netlist
   * - routing
     - fail: top_layer, 41 nets above Metal5
   * - gatesim
     - fail: workload and bands from all ones, on both netlists
   * - drc
     - see below

Slack per mode and corner (ns)::

    mode   corner             setup    hold
    func   slow_1p08V_125C    1.058    0.325
    func   typ_1p20V_25C      2.795    0.204
    func   fast_1p32V_m40C    3.613    0.112
    shift  slow_1p08V_125C    3.623    0.325
    shift  typ_1p20V_25C      6.078    0.204
    shift  fast_1p32V_m40C    7.485    0.112

Static IR drop at the workload's power, fed at the six supply pads of each
rail::

    VDD  Worstcase IR drop: 2.52e-03 V   Percentage drop : 0.21 %
    VSS  Worstcase IR drop: 2.97e-03 V   Percentage drop : 0.25 %

At 1.25 times the power this is 0.26% and 0.31%, against 2% per rail. The
workload's power from the run's instance table is 53.2 mW (cells 29.6 mW,
pads 17.9 mW, SRAMs 5.8 mW), at the typical corner.

The supply EM script on the run's current files (``make checks-layout``)::

    supply_em: 796089 segments judged
    FIGURE supply_em_worst_ratio 0.2137
    supply_em: PASS

The clock trunk script on the same run::

    clock_trunk: C = 0.0078 pF of wire + 0.0511 pF of pins, I_rms = ... = 0.190 mA
    FIGURE clock_trunk_width_ratio 1.000
    FIGURE clock_trunk_rms_ratio 0.4750
    clock_trunk: FAIL, a wire is 1.00 times the default width, want 2.0

Causes and fixes
----------------

- Crossings. The configuration listed no crossing yet. The host's four
  toggles and levels now stand as synchronizers, the request fields and the
  read word as qualified data, the pad reset into the adc_clk synchronizers
  as a reset, and the pad reset of the SPI side, which releases with spi_sck
  stopped, as a listed exception with its reason. The check then passed
  alone (``--only crossings``).
- Equivalence. The final netlist has scan flops and chains that the
  synthesized netlist lacks. An ``[[inserted]]`` entry now holds scan_en and
  scan_mode low, and the check then passed alone (``--only equiv``).
- Gate-level simulation from all ones. Registers behind stopped clock gates
  take their asynchronous reset in simulation only on a falling reset edge,
  which a start with the reset already low never gives. The bench now opens
  each run with a power-up reset that gives that edge, and judges nothing
  before it. Silicon clears the reset by level, so the RTL is unchanged.
- Routing, top_layer. The 41 nets are the chip's ports, whose pins are the
  bond pads' TopMetal2. No routed signal wire lies above Metal5. The locked
  limit counts ports, which a padded chip cannot meet, so the item stands in
  ``signoff/pending`` as a limit that misstates the requirement.
- Clock trunk width. The trunk's wire runs on a rule of twice the default
  width, but the router's pin-access tapers at the pad and buffer pins, about
  1.9 um on Metal3 and Metal4, stay at the default width. It stands in
  ``signoff/pending``.
