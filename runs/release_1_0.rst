Release 1.0
===========

The release commit is ``80827e5``. Its parent ``8e8f9fc`` was cloned into an
empty folder, so that ``build/`` began empty, and every stage was built from
the sources to the GDS and the views with ``make eco finish`` (22 minutes).
Then ``80827e5``, which adds only the record ``runs/signoff.csv``, was pulled,
and the following command was run::

    make signoff SIGNOFF_CONFIG='signoff/lacewing.toml -j 14 --release'

whose flow stages were up to date by their content stamps, so it ran the
whole sign-off with the release bars as its sign-off step
(``signoff run signoff/lacewing.toml --release``) and then the project's own
checks. The lock was compared with the locked limits, and the run was held to
the record that the whole run of commit ``a0c1e19`` wrote.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Started
     - Time
     - Verdict
   * - ``make signoff`` with ``-j 14 --release`` in its sign-off step, clean
       clone, ``build/`` empty
     - ``80827e5``
     - 02:11 UTC, 2026-12-21
     - 22 min for the flow before it, 59 min for ``make signoff``
     - SIGNOFF PASS, 30 passed, own checks all passed, exit 0
   * - ``signoff run signoff/lacewing.toml --only drc`` with the extra rules,
       same clone, at the lowest priority
     - ``80827e5``
     - 02:19 UTC
     - not finished when the release was recorded
     - none yet

The release bars leave out the kit's extra DRC rules on a design of more than
10,000 cells. They passed, with no marker, in the whole sign-off of commit
``a0c1e19`` on the same layout before the straps' last correction (grid and
stripe spacing only), and a run of the DRC alone with them on the release
layout had not finished when this record was written.

Sign-off report
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  bench        11 of 11 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 226 s
    PASS  electrical   19 of 19 items passed, 237 s
    PASS  grid         11 of 11 items passed, 238 s
    PASS  slack        39 of 39 items passed, 253 s
    PASS  crossings    7 of 7 items passed, 262 s
    PASS  corners      12 of 12 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  exceptions   3 of 3 items passed, 348 s
    PASS  constrained  19 of 19 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 350 s
    PASS  sdc          23 of 23 items passed, 351 s
    PASS  macros       19 of 19 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 690 s
    PASS  gatesim      14 of 14 items passed, 837 s
    PASS  power        4 of 4 items passed, 839 s
    PASS  ir           2 of 2 items passed, 1382 s
    PASS  rtl          7 of 7 items passed, 1569 s
    PASS  lvs          27 of 27 items passed, 2372 s
    PASS  routing      5 of 5 items passed, 2977 s
    PASS  drc          3 of 3 items passed, 3344 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lacewing: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

::

    [2026-12-21 03:09:02.290] [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the 
    FIGURE scan_failed_chains 0
    scan: PASS, 9 chains flushed
    FIGURE xprop_unknown_samples 0
    xprop: PASS
    FIGURE xprop_unknown_samples 0
    xprop: PASS
    FIGURE supply_em_derated_ratio 0.3858
    supply_em: PASS
    FIGURE clock_trunk_width_ratio 2.000
    FIGURE clock_trunk_rms_ratio 0.4618
    clock_trunk: PASS
    floorplan check: pass
    pinout PASS 68 pads, each with one bond pad, agree with the specification and the interface

What the release left out or found open
---------------------------------------

- The kit's extra DRC rules (see above).
- Mutant 92 is counted a survivor, within the mutant bars; its proof rests
  on two assumptions about the engine (``doc/verification.rst``).
- The record was written by the whole run of commit ``a0c1e19``, which
  failed only on the pad straps' grid and spacing; its figures do not depend
  on the straps.
