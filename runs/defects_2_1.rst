Two defects and the test-mode constraints
=========================================

Release 2.0 (commit ``44aff1e``) had two functional defects, each giving wrong output on legal input, and
test-mode constraints that held the test enables of the clock gates at 1. This record gives the causes, the
mends, the tests and the three layout attempts that followed. The release run itself is in run record
"Release 2.1".

CCLM at the block edge
----------------------

Clause 8.4.5.2.14 of H.266 down-samples the block's own luma with pY[-1][y] from the column left of the
block when availL is TRUE, and for five taps pY[x][-1] from the row above when availT is TRUE. The
specification clamped both into the block, and ``luma_downsample`` did so (``left = a_segment_first ?
a_data[9:0] : last_sample`` and ``upper = a_row_zero ? centre : stored``). The reference model padded the
same way, so no case could see it. Every CCLM block with x > 0 had a wrong first chroma column, and with
five taps every block with y > 0 a wrong first chroma row. In the worked example, block (8,0) of a 4:2:0
picture of 8x8 blocks gave 400/600 at xc = 0 where the clause gives 375/625.

The down-sampler now reads column -1 from the neighbour store 16 rows at a time into a 160-bit register
behind a gate of its own (``u_cg_chunk``), and for five taps row -1 before the block's luma. Each read of
row -1 passes stage A as an odd row without output, so its samples wait in the existing partial sums as
row 0's upper taps. The store grants these reads after the write-back reads. Stage B gains no logic. The
engine has 193 flops more (28 register gates for 2,763 registers), and the workload's figures are those of
release 2.0 (17 cycles per 64x64 reference array, 5.988 and 3.952 chroma samples a cycle).

The wavefront after a one-row picture
-------------------------------------

A first row reported all gathered at once (``trk_gathered <= command_head[42] ? 7'd127 : 7'd0``), and the
tracker gave each engine its immediate predecessor's counts. After a picture one CTU row high, which
gathers nothing and writes nothing back, the next picture's row 0 therefore wrote back while the rows
ahead of it had not gathered, and a later write-back of the earlier picture then landed over it.

The tracker now finds the gathered count by a walk over rows g-1 to g-3: the count of the nearest row that
gathers, going on past a first row (each engine's ``trk_first``) and past an engine already on a later row.
The ordering models found the second condition: when the engine of a one-row picture has moved on, its
finished row may have been a first row, and a walk that stops there as all done fails with pictures of 2,
1 and 4 rows. The walk is decoded from the same registered snapshot as the counts, so ``pred_gathered``
keeps its two-edge lag.

The first version of the walk (commit ``810b4cc``) compared rows with twelve 16-bit sums and made the
tracker about 1,440 cells against 586 (tracker alone, synthesised). Commit ``7835275`` derives every
relation from one 14-bit difference for each pair of engines, since global row g runs on engine g mod 4.
Its behaviour is the same, and the third layout attempt below rests on it.

Tests
-----

The reference model follows the clause at the block edge; its self-test has the worked example and hand
values for each filter (39 checks, 7 of which fail on a copy of the model with the old padding). Two cases
were added, each as the second case of a run after a core reset, since the bench holds its limit of twelve
runs:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - case (run)
     - content
     - on the RTL of ``44aff1e``
   * - cclm_edges (formats)
     - CCLM on every block at block and CTU edges: 4:2:0 six taps, 4:2:0 five taps with the 64x64 block at
       (0,64) of CTU (0,0), 4:2:2
     - ``chr0 beat 107 of block 1 (g 0 c 0 x 32 y 0 S 32 cclm 1) mismatch: lane 2 expected 650 got 652``
   * - one_row (boundary)
     - pictures 1x3, 1x1, 1x2 and 1x2, 64x64 blocks, ref1 held for 6,000 cycles at its first block
     - ``ref1 beat 68 of block 4 (g 5 c 0 x 0 y 0 S 64 cclm 0) mismatch: sample 0 expected 295 got 345``

345 is the bottom sample of the first picture's row 1 at column 0, and 295 that of the third picture's row
0. The old-RTL runs took as their first case the boundary and formats files of ``44aff1e``, because the new
first cases already fail there on the CCLM defect. The fourth picture is needed to reach the second
condition above: with three pictures, a tracker that takes a later row as done passes, and with four it
fails with the same lines. Every bench run passes on the mended RTL (sign-off bench, 15 of 15 items).

Tracker assertions, each seen to fail on a copy of ``pitaya_tracker.v``:

- ``first_or_left_row_bounded``, when a later row ends the walk as all done (boundary run);
- ``gathering_predecessor_passes_own``, when the select takes the undelayed counts (workload run);
- ``rows_on_their_engines``, when the engines' rows are rotated (workload run).

The down-sampler's ``edge_samples_in_time`` and ``edge_chunk_in_order`` were seen to fail on broken copies
of ``luma_downsample.v``.

The ordering models take a height for each picture and pass at pictures of 3, 1, 2; 2, 1, 4; and 2, 1, 1,
2 rows; a first row that reports all gathered at once, a walk that takes a later row as done and a walk
one hop short each fail (document Line buffer ordering).

Test-mode constraints
---------------------

In shift and capture the constraints set ``test_mode`` to 1, and in shift ``scan_en`` to 1, which drive the
test enables of every clock gate. The kit's ICG Liberty conditions the clock arc on ``(ENA) + (!ENA *
SE)``, and OpenSTA passes no clock through such a gate once SE is held: on a circuit of one gate, two
flops behind it and one after, OpenSTA with the kit's Liberty gave "No paths found" and two unconstrained
endpoints with SE held at 1, and 905.04 ps of slack at a 1 ns period with SE free. The flat-timing run had
to lift the case analysis for that reason, and the hand-off SDCs carried the gap to the chip.

Sign-off's own sessions read a copy of the sequential Liberty without that condition, so they did time
the flops behind the gates. On the release 2.0 layout in shift at SS, the engine's ``u_ds.a_data[5]``,
behind ``u_cg_beat``, had 9.48 ns of setup slack from ``u_ctrl.rec_head[5]`` with the old SDC. The change
therefore adds timed endpoints rather than uncovering untimed flops there:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - endpoints timed in sign-off, SS (release 2.0 layout)
     - old constraints
     - new constraints
   * - engine, shift / capture
     - 23,500 / 23,500
     - 34,156 / 23,500
   * - top, shift / capture
     - 16,847 / 16,847
     - 22,649 / 16,871

The new endpoints are the scan-enable pins, timed from ``scan_en``, and the paths of ``test_mode``. The
first try gave ``test_mode`` the scan ports' 50% and failed sign-off twice: ``test_mode`` to ``scan_out``
had no time left (-0.99 ns at SS), and ``port_buffers`` found no buffer at the now switching port. It
takes a nominal 10% (it is steady through a test), and the top's flow puts a buffer at its pin. Sign-off
then passed timing, electrical and the constraint checks at every level on that layout. The command takes
such an SDC, so no ``tool:`` row was needed.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - attempt
     - change
     - result
   * - 1
     - the mended RTL (``810b4cc``) as built
     - engine routed (flow's setup +11.3 ps, 55% utilisation). The pin placer put the engine's east groups in
       another order, and the top failed detailed routing: 30,018 violations after four rounds, in the
       channel between engines and line buffer (global routing 328,802 um against 291,647)
   * - 2
     - each east-edge pin group in a band of its own, in release 2.0's order
     - top routed with no violation, but sign-off's electrical check found 3 pins over the slew limit (0.60
       ns at ``load_slew12074/A``): the last slew repair's new buffer nets detoured 45 and 110 um around
       the channel crossing at (162, 278). Repeating the repair did not converge (2, 4, 2 pins over)
   * - 3
     - the smaller tracker (``7835275``), the repeat kept
     - the first slew pass finds nothing to change; global routing 302,013 um with 6 overflow; every level
       gets release 2.0's verdict (run record Release 2.1)

The ECO to 870 ps on attempt 3's databases changed 215 of 31,772 engine instances (0.68%) and 75 of
21,116 at the top (0.36%), with the round's rules unchanged. The engine's round went from +2.1 ps to
+21.1 ps at the slow corner, short of its 25 ps aim.
