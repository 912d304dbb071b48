The corner of a CTU's top block row
===================================

A block in the top block row of a CTU takes its corner sample from ``corner_top`` (``engine_ctrl.v``), which
holds ``above_end``, the last above sample of the block before it in that row (``ref_builder.v``). A copy of
the RTL whose ``above_end`` takes bits 38:30 of a 4x4 block's return data, so that bit 9 is lost, passed all
twelve bench runs in Verilator (2026-12-24, 11:50 UTC, all BENCH PASS).

We read the committed cases to see why. In the twelve runs, the blocks that follow a 4x4 block in a CTU's
top block row below the first CTU row lie in formats (engine 3, 31 blocks) and small422 (engine 1, 32
blocks), and none of their corners reaches 512:

.. list-table::
   :header-rows: 1

   * - Case
     - Engine
     - Corners after 4x4 blocks
   * - formats, 4:2:0 picture, CTU row 1
     - 3
     - 77 to 480
   * - small422, CTU (1, 1)
     - 1
     - 417 to 458

A copy of the RTL printing every use of ``corner_top`` in the twelve runs showed the same for 4x4 blocks (63
uses, bit 9 always 0) and bits 7, 8 and 9 always set after 8x8 blocks (15 uses). Corners after 16x16, 32x32
and 64x64 blocks had every bit both ways.

The sign-off bench and its case generator are kept as they are, and sign-off takes twelve runs at most, so
the new case ctu_top is written by ``tests/generate_extra_cases.py`` and driven through the bench's small422
scenario from a case root of its own (``make bench-extra``, in CI). Its CTU rows 1 to 4, on every engine,
hold 4x4, 8x8 and 16x16 CTUs, and its luma is moved to a mean of 520. The generator refuses the case unless
the corners after 4x4 and after 8x8 blocks have every bit both ways and every engine takes a corner of 512
or more after a 4x4 block. At means of 560 and 600 it stopped with ``bit 9 of the 128 corners after 4x4
blocks is never 0``.

Results on 2026-12-24:

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - as committed
     - ``make bench-extra`` (four-state simulator, 15:05 UTC)
     - BENCH PASS, 145,323 cycles, three CTU changes checked
   * - 4x4 ``above_end`` without bit 9
     - ``make bench-extra`` on a working tree with the fault
     - BENCH FAIL, first at ``ref1 beat 2 of block 1 (g 1 c 0 x 4 y 0 S 4 cclm 0) mismatch: sample 7
       expected 622 got 494``
   * - 8x8 ``above_end`` without bit 9
     - the same bench and case in Verilator
     - BENCH FAIL, first at ``ref1 beat 2051 of block 1025 (g 1 c 1 x 8 y 0 S 8 cclm 1)``, sample 15
       expected 537 got 409
   * - 8x8 ``above_end`` with bit 7 held at 1
     - the same bench and case in Verilator
     - BENCH FAIL at the same beat, sample 15 expected 537 got 569

Sample 7 of the 4x4 block's first beat is left[0] after the [1 2 1] filter, so the corner's lost 512 shows
as 128.

Not run: the 8x8 copies in the four-state simulator, and the sign-off's mutant check with the new case,
which its twelve runs do not include. That check would still pass the 4x4 fault if it drew it (README, Weaknesses).
