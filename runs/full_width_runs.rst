Full-width and 4:2:2 4x4 runs
=============================

Until release 1.2 the top-level bench reached 33 CTUs of width at most, so line-buffer rows 45 to 79 of the
luma row and 125 to 159 of the chroma row, the tracker's and dispatch's counts past CTU 33 and the gathers
and write-backs at the right edge of a full 8K row had never run. Neither had a 4:2:2 CTU of 4x4 blocks,
whose left-column chroma mask was one of the two branches that coverage missed. Two runs were added on
22 December 2026 (commit ``21be7fe``), and their cases come from the reference model through
``tests/generate_cases.py``.

- ``wide`` drove a 4:2:0 picture 60x3, a 4:2:0 picture 1x3 and a 4:2:2 picture 60x3 (the 4:2:0 picture
  has five rows since; section A fifth row below). The narrow picture
  moves the 4:2:2 picture's first row to engine 2, so the rows that gather at full width run on engines 1
  and 2, then 3 and 0. Every engine thus gathers ranges that another wrote back across the whole row, the
  last range included.
- ``small422`` drives a 4:2:2 picture 3x2 with CTUs (0, 0) and (1, 1) of 4x4 blocks, and 8x8 and 16x16
  CCLM blocks to their right, whose left picks read the 4x4 blocks' chroma column.

Both runs are short enough for sign-off's bench set. The twelve runs take about 21 s together in Verilator
(wide 10.3 s, small422 1.1 s, the ten earlier runs 9.1 s), against sign-off's 40 s. Sign-off's bench,
coverage, mutants and gate-level runs therefore repeat them at the top and in the engine, on each level's
netlist with the other levels in RTL. The own check ``bench-netlist`` runs both with every level's netlist
linked, at 909 ps on the signed-off netlists and at 870 ps on the ECO netlists, in ``make signoff``.

Results
-------

No run failed, so no functional ECO was needed. The netlist runs below took release 1.2's netlists (commit
``2cbb87a``, build of the release run), with the own check of commit ``ce0026d`` (``make bench-netlist
STAGE=final`` and ``STAGE=eco``, 3 threads, 06:39 to 06:44 UTC).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - wide
     - small422
     - Where
   * - RTL, simulator
     - pass, 370,013 cycles
     - pass, 75,421 cycles
     - working tree, 06:31 and 06:37 UTC
   * - RTL, Verilator (sign-off bench)
     - pass
     - pass
     - ``--only design,bench,coverage,mutants``, top and engine, 06:47 to 07:01 UTC
   * - netlists at 909 ps, linked
     - pass, 106 s
     - pass, 23 s
     - release 1.2's ``6_final.v`` of every level
   * - netlists at 870 ps, linked
     - pass, 102 s
     - pass, 21 s
     - release 1.2's ECO ``6_final.v`` of the top and the engine, the line buffer's signed-off one

The wide run checked 57 CTU changes (longest 10 cycles). Sign-off's gate-level runs of the two new runs
came with the release 1.3 run (below).

Coverage and mutants on the RTL, from the same sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - pitaya_top
     - 766 of 768 (762 of 764 before)
     - 29 of 30
     - 19 of 20
   * - pitaya_engine
     - 625 of 627 (621 of 623 before)
     - 28 of 30
     - 20 of 20

The 4:2:2 4x4 chroma mask is now covered. The two branches left are a size code above 4, which breaks the
command contract, and ``quotient == 0`` of the CCLM slope limit, which cannot occur (testbench README,
section Coverage). The mutant counts and survivors are the same as with the ten runs.

Checking the new runs
---------------------

- A copy of the case ``wide`` with one sample of engine 3's last ref beat flipped fails: block 555 (g 7,
  c 59), sample 0 expected 634, got 635.
- The first ``small422`` (a 2x2 picture with CCLM in 4 blocks) passed on a copy of the RTL whose 4:2:2 4x4
  left-column mask was set as in 4:2:0, because no CCLM block read that column. The case was made stronger
  before it was committed, and now fails that copy at chr0 beat 0 of the first 8x8 CCLM block of CTU 1
  (lane 0 expected 604, got x in the four-state simulator).
- A copy of the line buffer whose bank row drops bit 10 of the word passed every top-level run, wide
  included. Chroma words 1,024 to 1,279 then fall on luma words 0 to 255, which the row below had gathered
  long before. The line buffer's own windows run caught it. The wide case was made stronger for it (next
  section).
- ``make bench-netlist`` with a build folder that holds no netlists fails in its file list step.

A fifth row
-----------

In a picture of three rows nothing reads a luma word after the first row's chroma write-backs of the right
half of the row, so the bench could not see a line buffer that lets a chroma word fall on a luma word.
Under the command contract row 4 starts only after row 0 has ended, since each engine takes one row at a
time, and row 4's engine then gathers the luma that row 3 wrote back while row 0 was still at its CTU 30
or earlier. The 4:2:0 picture of ``wide`` now has five rows from release 1.3 on, and the generator's
wavefront order holds each row until the row four above it has ended, which changes no other case
(``tests/generate_cases.py --check``: 9 cases unchanged). The case is 44.2 MB, 442,620 cycles by the
generator's estimate; the testbench's rec and chr memories are twice as deep for it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run (2026-12-22, working tree)
     - Result
   * - RTL, simulator, 1 thread, 14:26 UTC
     - pass, 489,703 cycles, 108 CTU changes checked (longest 10 cycles), 13.0 s
   * - RTL with the line-buffer row dropping bit 10, simulator
     - fails at row 4's first gather: ref0 beat 4,332 of block 300 (g 4 c 0), sample 0 expected 556, got 624
   * - sign-off bench, Verilator, top and engine (``--only design,bench``)
     - 15 of 15 items pass at both levels; wide 4.3 s of wall time in Verilator, the bench 30 s

Release 1.3 (commit ``b9934c2``, run record Release 1.3) ran the five-row case everywhere: sign-off's bench
and gate-level runs at every level (gatesim 24 of 24 items at the top and in the engine), and
``bench-netlist`` on every level's netlist linked, at 909 ps (16:02 UTC) and on the ECO netlists at 870 ps
(17:18 UTC). Every run passed: wide 489,703 cycles with 108 CTU changes checked, small422 75,421 cycles.
Branch coverage and mutant counts are those given above.

Cost
----

The case ``wide`` is 34.5 MB, about two thirds of ``tests/cases``, and its generation takes about a minute,
so the generator now builds cases side by side. In the sign-off run above, the top's bench, coverage and
mutant checks took 13 minutes and the engine's 8, with other runs on the machine. In the last CI run before
the new runs (clean clone of ``92a2cb3``) they took 10 and 4.3 minutes. CI on a clean clone of ``c8ef5be``, which holds the new runs (4 threads, empty
HOME, 22 December 2026, 07:03:58 to 07:28:08 UTC), passed in 24 minutes, against 18 minutes on ``92a2cb3``.
That is above the 20 minutes aimed at, and is listed as a weakness in the README.
