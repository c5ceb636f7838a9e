Design review
=============

The plan was reviewed twice against the requirements and the plan alone.
Each review worked concrete cases through the plan and reported only the
faults that it could show. Rows D1 to D18 come from the first review and rows
R1 to R4 from the second. Every fix is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 32

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A host start at offset 6,200 of an interval 0 mod 16 runs to about
       12,400 and starts band 1 about 4,200 cycles late, so its oldest pairs
       are overwritten. A start at 11,000 delays band 0 in the same way, and
       the damaged frame is still averaged.
     - serious
     - A host start waits for offset 8,192 of an interval that has no other
       slot. A second start while one waits is refused with a flag.
     - run: ``+test=frames``, ``+test=host``, ``+test=workload``
       (``band_service_cycles`` 14,340 against 16,384)
   * - D2
     - A frame loaded over SPI takes about 131,000 cycles, while live band
       writes overwrite it and move the write pointer, so the record is mixed
       and rotated.
     - serious
     - A per-band hold stops the band's writes and scheduled transforms and
       sets its write pointer to 0.
     - run: transform unit testbench (frames loaded into a held band),
       ``+test=frames``, ``+test=bands`` (held buffers against the model)
   * - D3
     - A host write of zero sums to a bin between the engine's read and write
       of that bin is overwritten, and the old average stays.
     - serious
     - Sums are cleared only by a restart, whose next pass writes in place of
       adding. Host writes reach only the correction field, under its bit
       mask.
     - run: transform unit testbench (restart pass), host unit testbench
       (half-0 refusal), ``+test=frames`` and ``+test=host``
       (ACCUM_REFUSED, half-0 word unchanged)
   * - D4
     - Reading 512 bins takes about eight band-0 frames, so early and late
       bins hold different frame counts, and a 24-bit sum that grows by 2^15
       a frame wraps after 256 frames.
     - serious
     - A per-band frame count and target stop the averaging and raise
       ``irq``. Sums saturate with a sticky flag, and the frame count is
       readable.
     - run: transform unit testbench (saturation flag), ``+test=frames``
       (AVERAGE_DONE and ``irq`` with the third pass, FRAMES reads 3)
   * - D5
     - The banks' B_BIST_EN is left open. Port B then reads X in four-state
       simulation, and on silicon a butterfly needs 4 cycles, which makes
       the transform about 7,460 cycles.
     - serious
     - Every wrapper ties all BIST inputs to 0 and A_DLY and B_DLY to 1.
     - run: transform unit testbench (6,173 cycles at most), four-state
       check on the RTL and the synthesized netlist, ``+test=frames``,
       ``+test=bands``, ``+test=workload`` (``transform_cycles`` 6,182),
       ``frames`` on both netlists in sign-off ``gatesim``
   * - D6
     - With a synchronous release on ``spi_sck``, the SPI domain leaves reset
       only on the first two SCK edges of the first frame, so that frame
       loses two bits.
     - serious
     - The SPI domain's reset asserts and releases asynchronously.
       ``spi_cs_n`` must be high while ``rst_n`` is released, and its fall
       before the first SCK edge is timed as recovery.
     - run: host unit testbench (pad reset in mid-frame), ``+test=resets``
       (ID read 20 ns after ``rst_n`` rises), sign-off ``slack``
       (``spi_cs_n`` recovery +9.19 ns slow, +10.72 ns fast)
   * - D7
     - The core-reset bit is a flop of chain 8. Flushing 0101 through chain 8
       sets it every other shift and clears chains 0 to 7, and ``spi_cs_n``
       held high resets chain 8's frame logic.
     - serious
     - In scan mode every asynchronous reset comes from ``rst_n`` alone, with
       the core-reset bit and ``spi_cs_n`` masked.
     - run: scan shift check on the first placed netlist, ``+test=scan`` on
       the final netlist in sign-off ``gatesim`` (chains 0 to 7 repeat after
       780 or 781 cycles, chain 8 after 142)
   * - D8
     - xform, cmul, band_decimator and three frame-buffer wrappers need about
       0.40 mm2 placed in a channel of 220 x 1,650 um, which is 110% full.
     - serious
     - The channel is about 450 um tall, and the band_decimator moves to the
       middle band when the channel would pass 65%.
     - run: ``scripts/die_size.tcl`` on the first synthesis (52% channel),
       sign-off ``placement``. The fill of the channel is not checked on
       the final placement, which is not fenced.
   * - D9
     - The upper ``u_accum`` pair needs 1,649 um and the upper transform row
       1,599 um in a core of 1,650 um, and a core sized on unplaced area
       lands near 56% utilization.
     - serious
     - The core is sized on placed area, the outer macros sit flush with the
       core's side edges, and the core is at least 1,700 um wide.
     - run: ``scripts/die_size.tcl`` on the first synthesis, floorplan check
       on the final layout (core 1,700.16 um wide, utilization 50.8%
       against 52%, listed in ``signoff/pending``)
   * - D10
     - With a 0.5 ns SRAM clock lead, a register with 0.32 ns clock-to-output
       against the macros' 1.05 ns input hold misses by 0.28 ns at the slow
       corner and 0.07 ns at the fast one, on about 1,200 SRAM inputs.
     - serious
     - The SRAM branch leads by about 1.0 ns at the slow corner and 0.45 ns
       at the fast one. Inputs still short get delay cells.
     - run: sign-off ``slack``, hold at the SRAM inputs +0.325 ns slow and
       +0.139 ns fast
   * - D11
     - ADC hold delay cells sized at the fast corner leave about -0.8 ns at
       the slow corner, where the insertion delay and the cells grow and the
       board's 1.0 ns does not.
     - minor
     - The cells are sized for hold at both corners, which leaves about
       3.7 ns of setup.
     - run: sign-off ``slack`` (hold at the capture registers +0.606 ns
       slow and +0.772 ns fast, setup +2.39 ns slow) and ``clocks``
       (``adc_clk`` port registers within 0.119 ns)
   * - D12
     - ``out_clk`` is not defined in shift, so the chain outputs have no
       clock to be timed against.
     - minor
     - In shift each chain port is timed against its chain's clock.
     - run: sign-off ``constrained`` (every output has an output delay in
       shift) and ``slack`` in shift (setup +27.1 ns and hold +2.71 ns at
       the chain outputs)
   * - D13
     - At the fast corner into 8 pF a falling data pad is about 0.35 ns
       quicker than a rising clock pad, so data changes before ``out_clk``
       at the pins.
     - minor
     - ``out_clk`` comes from an earlier point of the tree and leads the
       port registers by about 0.6 ns.
     - run: sign-off ``slack`` (output hold at the stream pins +1.20 ns
       slow, +0.225 ns fast) and ``clocks`` (port skew)
   * - D14
     - The 30 mA pad allows 2.63 pF against 8 pF of board load, and its
       3.9 ns rise leaves about 4.5 ns of board setup margin, not 6 ns.
     - minor
     - The pads' outside pins are listed as macro pins with that reason, and
       the margin is stated.
     - run: sign-off ``electrical`` (21 board-facing pad pins listed, 8 pF
       loads in range) and ``slack`` (output setup +1.59 ns slow)
   * - D15
     - A band write can take the host's slot on a frame buffer, so a host
       read can wait 32 cycles and needs 6 to 12 SCK periods of turnaround.
     - minor
     - The host phase is a cycle that band writes never use, the read frame
       carries a dummy field sized for the worst case, and a status bit marks
       a late read.
     - run: host unit testbench (late reads with a slow port, 7 SCK
       periods of first-word margin), ``+test=host`` (no late read at
       25 MHz, LATE_READ at 200 MHz)
   * - D16
     - A channel parity counted from reset makes the alignment 0 or 1 cycle
       depending on ``adc_chan`` at release, so the latency differs between
       resets.
     - minor
     - The channel is taken from the registered ``adc_chan``.
     - run: front-end unit testbench (core resets in mid-traffic),
       ``+test=latency`` and ``+test=resets`` (24 cycles after every reset,
       ``latency_spread_cycles`` 0)
   * - D17
     - With a flat window the packed record reaches 1.41 times full scale,
       and a 45 degree twiddle overflows one 16-bit part in stage 1.
     - minor
     - The window pass halves the record by default, and every product and
       sum saturates with a sticky flag.
     - run: transform unit testbench (full-scale record that reaches
       every clamp), ``+test=frames`` (SATURATED against the model's flag)
   * - D18
     - The unit table sums to about 32,500 cells at synthesis, 37,000 to
       39,000 placed, against about 31,000, and a step of NUM_BANDS moves
       only about 300 cells.
     - minor
     - NUM_BANDS stays at 4 unless the first synthesis argues otherwise, and
       the planned size is corrected from that synthesis without adding or
       cutting function.
     - run: first synthesis (39,180 cells), sign-off ``size``
   * - R1
     - With every stage dividing by four, the frame-to-spectrum scaling is
       1/2,048. Common phase noise of 0.1 rad rms gives bins of about 16
       counts, and the cross product, cut to 16 bits before the correction,
       becomes 0. The sums hold rounding error, and a bit-exact model of the
       plan would agree.
     - serious
     - BAND_SCALE sets a window gain, a shift for each stage and an
       accumulate shift per band. The full cross product is multiplied by
       the correction as partial products and then shifted into the sums,
       with saturation and the sticky flag.
     - run: transform unit testbench (records against the model with
       BAND_SCALE gains), ``+test=frames`` (sums of frames with common
       phase noise against the model)
   * - R2
     - After reset band 0 closes its first frame with 512 live pairs and 512
       words of power-up contents, and band 3 closes one before its first
       full decimation period. Releasing a hold does the same. These frames
       are averaged and counted.
     - serious
     - Each band counts its live pairs since reset or since the hold was
       released, and skips its scheduled transforms until 1,024 are stored.
       The frame timing keeps running during a hold, and host starts stay
       allowed.
     - run: ``+test=workload``, ``+test=bands`` and ``+test=resets`` (band 0
       first transforms in interval 3 after pad and core resets),
       ``+test=frames`` (no transform after a hold release)
   * - R3
     - Band-3 samples arrive only at offset 0 of every eighth interval, so no
       frame-counter start value closes band 3 at interval 4, offset 8,192.
       Band 3 then meets bands 0 and 1 in an interval 0 mod 16, three
       transforms need about 18,600 cycles, and band 0 loses about 69 pairs
       once every 0.67 s.
     - serious
     - One global interval counter triggers every scheduled transform at its
       slot, on the band's newest 1,024 stored pairs.
     - run: ``+test=bands`` (band 1 first at offset 8,192 of interval 32),
       ``+test=frames`` and ``+test=host`` (held-band ``irq`` at offset
       14,328). The slots of bands 2 and 3 are beyond the length of a run.
   * - R4
     - A host core reset asserts asynchronously during a transform, so the
       registers that drive SRAM addresses, enables and masks can change in
       the macros' setup and hold window and damage stored words. Nothing
       told the host that the window and corrections might be lost.
     - serious
     - The host's request is synchronized to ``adc_clk``, ``mem_quiesce``
       drops every macro enable, and the core reset asserts four cycles
       later. Memory contents are kept across a host core reset, but for the
       interrupted work, and undefined after ``rst_n``.
     - run: host unit testbench (``mem_quiesce`` leads the core reset by
       4 cycles), ``+test=resets`` (window, frame and correction kept by a
       core reset during a transform). ``mem_quiesce`` is not seen at the
       pins, and sign-off ``mutants`` left one survivor in its logic
       (``rtl/core_reset.v`` line 44).

A test or check marked "run" ran and passed. The sign-off checks and the
``+test`` runs in the table used the RTL of commit 1e9ce82, which later
commits leave unchanged. The unit testbenches, the first synthesis, the
four-state check and the scan shift check on the first placed netlist ran on
earlier states of the RTL. The ``+test`` runs are those of the sign-off bench
check on the RTL, which passed both before and after the bench's power-up
reset was added. A timing figure is the worst slack of the named paths in the
sign-off ``slack`` check on the final layout, in func mode unless shift is
named, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners.

In the sign-off netlist simulations the ``frames``, ``host``, ``latency``,
``resets`` and ``scan`` runs passed on the synthesized and final netlists,
from all ones and from three random starts. ``workload`` and ``bands`` failed
there from all ones only (band 0 first transformed in interval 2), with the
bench as it was before the power-up reset, and they have not yet been
repeated on the netlists.

Speed grade risks
-----------------

The speed grade ``lacewing_125`` was not put through a separate review. We
listed its risks from its budgets at 8 ns and from the first layout runs
(``runs/lacewing_125_layout.rst``), each with the test or run that answers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 32

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A 1024 x 32 frame buffer's read takes 7.25 ns at the slow corner,
       8.29 ns with the 5% derate, 0.3 ns of uncertainty and the read
       register's setup, more than the 8 ns period.
     - serious
     - The SRAM branch of the tree leads the registers by 1.0 ns at the slow
       corner, and the inputs give up that time (specification, section SRAM
       reads).
     - run: ``make clock-groups DESIGN=lacewing_125`` (read and input slack
       of each macro at three corners), sign-off ``slack``
   * - S2
     - The ADC word is stable for 4.5 ns at 125 MHz, and the capture's delay
       cells, sized for 10 ns, missed setup by 0.45 ns on the 100 MHz layout
       timed at 8 ns.
     - serious
     - The speed grade's repair sizes the cells at 8 ns, and the capture
       registers stay at the mean clock arrival.
     - run: ``make clock-groups`` (capture setup and hold at three corners),
       sign-off ``slack`` and ``clocks``
   * - S3
     - In func mode ``adc_data[8]`` reaches chain 8's first scan input 4 ns
       before a falling ``spi_sck`` edge, less than its 4.5 ns input delay.
     - moderate
     - ``scan_en`` deselects the input in func mode, so the constraints keep
       a bound of one period and no hold check. Shift mode times it against
       ``spi_sck``.
     - sign-off ``sdc``, ``constrained``, ``exceptions`` and ``slack``;
       ``make check-scan`` (chain 8 flushed)
   * - S4
     - At 125 MHz the front end draws a quarter more current. Where it lies
       in a channel between macros, the four-band chip's supply EM ratio of
       0.534 would pass 0.6.
     - serious
     - The front end is held in open core west of ``u_frame[3]`` during
       global placement.
     - ``make checks-layout DESIGN=lacewing_125`` (supply EM at 1.25 times
       the busy stretch at 125 MHz)
   * - S5
     - The ECO's repair read timing on the router's own extraction, which
       puts the bond pad metal on every port net and one unscaled model on
       both corners. It read the speed grade's routed setup at -1.140 ns
       against -0.022 ns fresh, and stopped on an internal fault.
     - serious
     - The ECO repairs on the flow's own fresh extraction and closes with a
       check that both views agree within 20 ps.
     - ``make eco-close`` in every ECO run, ``make eco-view-case``
   * - S6
     - The locked testbench's vectors time each SPI write in 10 ns edges, so
       the workload, latency and resets runs fail at 8 ns on a correct
       design.
     - moderate
     - The speed grade's sign-off bench is the locked bench reading vectors
       written for 8 ns. From release 1.4 the lock holds that bench and its
       vectors, and the verification plan keeps the 10 ns vectors' miss.
     - sign-off ``bench`` (11 of 11 at 8 ns), ``make bench-125`` (the locked
       file, 7 of 7), ``make bench-125-case``

Metal change risks
------------------

Releases 1.4 and 1.4.1 were not put through a separate review either. We
listed the risks of the spare cells, the revision field and the metal-only
change from their design and from the first runs, each with the test or run
that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 32

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The synthesizer optimizes the whole design at once, so the new RTL's
       netlist differs from the base in cells throughout, and a patch cut
       at matching nets alone needed 74 cells, more than the groups near
       the host registers hold.
     - serious
     - The patch script keeps a changed point's old net under a condition
       that it proves, and builds logic only for the rest (47 AND nodes to
       10 on ``response_data[0]``), and proves the patched base equal at
       every point.
     - patch report of each chip, sign-off ``equiv`` and ``rtl`` on the
       change
   * - M2
     - Sign-off wants a clock on every register clock pin, and a spare flop
       taken into use would change the clock tree.
     - serious
     - The spare flops join the core clock before the tree is built, and a
       flop taken into use keeps its leaf.
     - sign-off ``constrained`` on the base, ``frozen`` item ``clock_tree``
       on the change
   * - M3
     - Repair or dead-logic removal takes out or buffers a spare whose output
       is open, or merges the revision tie cells.
     - serious
     - Spare gates, tie cells and tie nets are dont_touch; the revision ties
       are marked before the tie repair and each has its own partner.
     - spare counts in each chip's final DEF, sign-off ``structure``
   * - M4
     - The change needs a type that no group within reach has left.
     - moderate
     - 600 um reach for every chip; the script stops where a type runs out.
     - ``make eco-patch-cases`` (the far case), the spares left in each
       patch report
   * - M5
     - A metal change moves or alters a base layer shape, or the router
       rewires a top metal.
     - serious
     - The change touches connections only, and its script stops if an
       instance's count, master, place or orientation changed.
     - ``make xor`` and its cases, sign-off ``frozen``
   * - M6
     - The base cannot be rebuilt once the RTL has moved on.
     - serious
     - ``rtl/base_1_4`` keeps the five files of release 1.4, and GDS files
       are written without timestamps.
     - the base's GDS of each release 1.4.1 build against the release 1.4
       build's, byte for byte
   * - M7
     - New nets on size-1 spares run up to 1.2 mm between the band
       decimator and the host registers.
     - moderate
     - The patch script refuses a cut whose base net lacks the slack or the
       fanout room for the new loads, but does not time the chain of new
       gates: on the four-band chip four size-1 spares between groups g02
       and g07 take 3.2 ns of ``response_data[0]``'s path, which keeps
       +0.250 ns at the slow corner (open).
     - sign-off ``slack`` and ``electrical`` on the change, ``make
       clock-groups METAL=1`` (the spare flops in use), the path group
       table of the 1.4.1 run record
   * - M9
     - A new path between two spare flops meets hold by less than the
       margin that the flow's repair keeps on the base.
     - minor
     - None yet: the patch repairs no hold. The derivative's path from
       ``band_sat_a`` to ``sat_a_flag`` reads +0.079 ns at the fast corner,
       against sign-off's bar of 0 and the flow's 0.1 ns; a spare
       ``dlygate4sd3_1`` in each group could pad it (open).
     - sign-off ``slack`` (hold) on the change
   * - M10
     - The views check took each port's reference slack from sign-off's
       timing facts, which list one path per endpoint, so a port whose worst
       path ends at a register with a worse path from elsewhere was held to
       a better path than its worst (the derivative's ``spi_mosi`` hold at
       release 1.4).
     - moderate
     - Each model is held to the netlist view timed flat, which must repeat
       every port path of sign-off's facts within 5 ps (``a1670b9``).
     - ``make check-views`` on each change and its bad cases (the
       integration notes, section Checks of the views)
   * - M8
     - The spares take the derivative over the utilization band on its
       release 1.3 outline.
     - moderate
     - Its outline grew to 2,510 x 3,514 um (the specification, section
       Floorplan of lacewing5).
     - ``make checks-layout DESIGN=lacewing5`` (floorplan check)
