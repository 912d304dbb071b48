First synthesis
===============

Runs
----

- Run 1: ``make synth-<level>`` and ``make lane-trial`` on the working tree of 2026-12-20 about 16:25 UTC.
  The top was synthesised against a port stub of the engine, since ``pitaya_engine`` was not in the tree
  yet; its own cells do not depend on it.
- Run 2: ``make place`` (synthesis and global placement of all three levels), then ``make lane-trial`` and
  ``make unit-counts``, on the working tree of 2026-12-20 16:53 to 16:58 UTC. Synthesis now builds for a
  late derate 5% above the layout's, which run 1 did not.

Both at the slow corner (SS, 0.63 V, 100 C), 909 ps, every threshold allowed, registers kept as written,
CCLM_LANES = 8 unless said. The RTL changed between the runs.

Cells by level
--------------

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - run 1 cells (registers)
     - run 2 cells (registers)
     - run 2 after global placement
   * - pitaya_engine
     - 22,000
     - 30,831 (5,749)
     - 29,472 (5,444)
     - 32,494
   * - pitaya_linebuf
     - 6,000
     - 2,834 (450)
     - 2,835 (450)
     - 3,638
   * - pitaya_top, own
     - 10,000 to 12,000
     - 10,469 (2,705)
     - 11,180 (3,005)
     - 16,776
   * - placed total, four engines
     - 118,000
     -
     - 131,903
     - 150,390

Placed counts leave out taps and macros. The engine grows by 10% in placement (port and repair buffers),
the top by 50%: 1,743 port buffers and the buffers of timing-driven placement on its long paths.

Cells by unit
-------------

Run 2, ``make unit-counts``: each level synthesised again with its units kept apart, which costs the
engine 1.6% (29,936 against 29,472 flat). The register files and SRAMs are counted in their units.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
     - registers
   * - pitaya_engine
     - engine_ctrl (u_ctrl)
     - 8,442
     - 1,748
   * -
     - ref_builder (u_ref)
     - 6,070
     - 1,325
   * -
     - luma_downsample (u_ds), with 4 register files
     - 5,772
     - 747
   * -
     - cclm_predict (u_pred)
     - 4,183
     - 670
   * -
     - cclm_model (u_model)
     - 3,290
     - 618
   * -
     - nbr_store (u_nbr), with 4 SRAMs
     - 1,643
     - 200
   * -
     - pitaya_engine's own
     - 536
     - 176
   * - pitaya_linebuf
     - pitaya_linebuf's own
     - 2,806
     - 450
   * -
     - 8 pitaya_sram_256x128
     - 8
     - 0
   * - pitaya_top
     - pitaya_dispatch
     - 6,352
     - 1,713
   * -
     - pitaya_channel
     - 2,641
     - 783
   * -
     - pitaya_merge
     - 1,010
     - 206
   * -
     - pitaya_tracker
     - 748
     - 203
   * -
     - pitaya_regs
     - 551
     - 91
   * -
     - pitaya_strip
     - 16
     - 4
   * -
     - two pitaya_sync, pitaya_divider, six pitaya_clock_gate
     - 17
     - 5
   * -
     - pitaya_top's own
     - 13
     - 0

Lane count
----------

.. list-table::
   :header-rows: 1

   * - CCLM_LANES
     - engine, run 1
     - engine, run 2
     - total synthesised, run 2
     - total placed, run 2 (estimate)
   * - 6
     - 30,105
     - 28,389
     - 127,571
     - 145,614
   * - 8
     - 30,831
     - 29,472
     - 131,903
     - 150,390
   * - 10
     - 31,658
     - 30,542
     - 136,183
     - 155,109
   * - 12
     - 32,463
     - 31,206
     - 138,839
     - 158,037

The placed totals take four engines at the engine's placed growth of run 2 (1.103), plus the line buffer
and the top as placed in run 2. Only 8 lanes was placed; the others are estimates.

- Each pair of lanes adds 660 to 1,080 cells to an engine, so the lane count moves the placed total by
  about 9% across the accepted range. Every count overshoots 118,000; 6 lanes comes nearest (145,600 placed, 23%
  over). The bulk of an engine is engine_ctrl, ref_builder and luma_downsample.
- Run 2's engine met 909 ps by synthesis's own estimate at none of the lane counts (12 to 16 ps short,
  on the trk_* output paths, which its 5% extra derate makes harder), and met it after placement at 8
  lanes (+20 ps).
- The line buffer is less than half of its plan, so its size is the eight SRAMs'.

Not checked
-----------

- Equivalence of the synthesised netlists alone. The placed netlists of run 2 were proved equal to the RTL
  (scan_en held at 0, scan outputs left out), at all three levels.
- Any lane count but 8 through placement; timing at any corner but the slow one.
