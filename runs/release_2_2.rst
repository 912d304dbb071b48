Release 2.2: the global-row wrap mended, from a clean clone
============================================================

Release 2.2 is commit ``3ca1912``. It mends the tracker at the wrap of the global row at 2^16, where a row
that wraps to 0 was taken for the first row after a core reset (run record The global-row wrap). The RTL is
frozen from commit ``34c7e81``. The testbench, the case generator and the reference model gained the runs
wrap and wrap_boundary and their cases; the line buffer's testbench and the sign-off limits are unchanged.
Only the top's RTL changed, and the engine and line-buffer layouts came out equal to release 2.1's.

A clean clone of commit ``3ca1912``, with an empty build folder, ran ``make signoff`` once at 8 threads from
2026-12-23 22:57:57 to 2026-12-24 01:23:52 UTC (2 h 26 min). The call built every level of both revisions
to GDS, signed off all six configurations one at a time, ran the own checks at 909 and 870 ps and built the
hand-off views (36 files for each revision). Every step ran and none failed. The run ended with the
lines::

    signed off (SIGNOFF PASS): pitaya_engine, pitaya_linebuf, pitaya_engine_eco, pitaya_linebuf_eco
    not signed off: pitaya_top OPEN, pitaya_top_eco OPEN
    make signoff: no step failed; every own check passed, hand-off views built

The working build ran the same layout inputs at the same thread count before (whole sign-off of each
configuration with ``--record``, 21:31 to 22:58 UTC). Its top ran before the partitions' own sign-off, so
its power and ``ir`` figures were taken again once those had run (``--only power,ir,levels --record``).
Every sign-off figure of the release run equals the working build's, and the record check of each
configuration compared its figures with ``runs/signoff.csv`` and passed (16 to 25 items). Excerpts of each
sign-off run are in ``runs/signoff_LEVEL.txt``, written by ``scripts/signoff_excerpt.py`` from the run's log.
The own-check figures below are the release run's.

``.ci/run`` passed with an empty HOME in a clean clone of ``3ca1912`` (22:58 to 23:14 UTC, 4 threads,
beside the release run). ``make bench-wrap`` is not part of ``make signoff``. It passed both runs on the
mended RTL in the working build (22:58 to 23:12 UTC, 2 threads each), and failed both on the tracker of
release 2.1 (23:17 to 23:32 UTC).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - configuration
     - verdict
     - setup SS / hold FF, ps
     - notes
   * - pitaya_engine
     - PASS, 28 checks (23:04 to 23:17 UTC)
     - +25.1 / +11.5
     - utilisation 54.58%; 29,015 placed cells; record 24 of 24; the layout of release 2.1
   * - pitaya_linebuf
     - PASS, 28 checks (23:17 to 23:21)
     - +66.3 / +18.7
     - utilisation 45.95%; 3,853 placed cells; record 16 of 16; the layout of release 2.1
   * - pitaya_top
     - OPEN, 29 passed, ir open (23:21 to 23:51)
     - +33.0 / +16.5
     - outline 100,408 um2; clock latency 445.5 ps, skew 52.6 ps at SS; levels and goals pass; 15,725
       placed cells; record 25 of 25
   * - pitaya_engine_eco
     - PASS, 29 checks (to 00:26)
     - +21.1 / +15.0
     - frozen passes; 29,086 placed cells; record 24 of 24
   * - pitaya_linebuf_eco
     - PASS, 28 checks (00:26 to 00:31)
     - +57.5 / +18.7
     - the signed-off layout, no ECO round; record 16 of 16
   * - pitaya_top_eco
     - OPEN, 30 passed, ir open (00:31 to 01:00)
     - +26.2 / +16.5
     - frozen, lvs and drc pass; 16,045 placed cells; record 25 of 25

The top's ``ir`` item stays open in both revisions as a ``tool:`` row: 1.746% (12.2 mV) on VDD at 909 ps
and 1.786% (12.5 mV) at 870 ps, at ``u_engine0`` (84.462, 41.361), the same point as in releases 2.0 and
2.1. The own check ``top-ir`` stands in (below). In the working build the top's first run came before the
partitions' own runs, so sign-off counted no partition current, and its ``ir`` item passed at 0.748% (5.23
mV at a clock buffer, (165.24, 147.69)) with 6.33 mW of power. With the partitions' currents it reads
1.746% again. The row stays.

Coverage and mutants: every line at the top and in the engine; branches 764 of 766 at the top and 610 of
612 in the engine, the same two uncovered as in release 2.1 (``cclm_model.v`` line 343, else;
``engine_ctrl.v`` line 401, then). Mutants 29 of 30 and 19 of 20 at the top, 28 of 30 and 20 of 20 in the
engine, 27 of 30 and 19 of 20 in the line buffer, with the survivors of release 2.1.

Before and after
----------------

Release 2.1 from its run record; release 2.2 from this run. Slacks in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.1
     - release 2.2
     - change
   * - placed cells, engine (909 / 870 ps)
     - 29,015 / 29,086
     - 29,015 / 29,086
     - 0
   * - placed cells, line buffer
     - 3,853
     - 3,853
     - 0
   * - placed cells, top's own (909 / 870 ps)
     - 14,780 / 14,843
     - 15,725 / 16,045
     - +6.4% / +8.1%
   * - placed cells, whole design (909 / 870 ps)
     - 134,693 / 135,040
     - 135,638 / 136,242
     - +0.7% / +0.9%
   * - logic cells (registers), top
     - 10,498 (2,915)
     - 10,758 (2,919)
     - +2.5%
   * - setup SS / hold FF at 909 ps, top
     - +26.8 / +14.8
     - +33.0 / +16.5
     -
   * - flat func setup SS / hold FF at 909 ps
     - +31.89 / +12.89
     - +31.89 / +12.89
     -
   * - setup SS / hold FF at 870 ps, top
     - +27.2 / +14.8
     - +26.2 / +16.5
     -
   * - flat func setup SS / hold FF at 870 ps
     - +15.40 / +14.76
     - +15.40 / +14.76
     -
   * - ECO share, engine / top
     - 0.68% / 0.36%
     - 0.68% / 1.55%
     -
   * - the top's own drop (top-ir), VDD / VSS at 909 ps
     - 0.770% / 0.845%
     - 0.737% / 0.689%
     -
   * - IR drop, levels added, VDD / VSS (909 / 870 ps)
     - 1.530% / 1.615%, 1.582% / 1.671%
     - 1.497% / 1.459%, 1.547% / 1.508%
     -

The tracker's wrap repair is 24 cells in a synthesis with the units kept apart (912 against 888). The
top's synthesis gives 10,762 cells against 10,502 and its layout 945 more placed cells; the rest of that
difference comes from synthesis and layout choices on the changed netlist and was not analysed. The top's
setup at 909 ps is again set by ``chr2_ready`` into engine 2's ``chr_ready`` pin. The flat figures equal
release 2.1's because their worst paths lie inside an engine, whose layout did not change.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - 909 ps
     - 870 ps
   * - floorplan on the routed databases
     - PASS, engine 54.58%, line buffer 45.95%, top 81.7%, channels at most 12 um
     - (the same layout)
   * - four-state reset, RTL and netlists
     - PASS, no unknown control output (852 clk edges)
     - PASS, netlists
   * - scan shift, twelve chains
     - PASS, 2,747 + 2,747 flops an engine, 225 + 225 in the line buffer, 2,821 + 92 in the top
     - PASS, the same chains
   * - SLVT share
     - PASS, 11.4% (top 4.4%, engine 12.7%, line buffer 0.6%)
     - PASS, 11.6% (top 4.4%, engine 13.0%, line buffer 0.6%)
   * - flat timing, setup SS / hold FF
     - PASS, func +31.89 / +12.89; shift and capture pass
     - PASS, func +15.40 / +14.76; shift and capture pass
   * - idle standard-cell power
     - PASS, 11.3% of full load (2.705 of 24.000 mW, TT)
     - PASS, 11.3% (2.832 of 25.091 mW, TT)
   * - the top's own drop (top-ir), with the partitions' via arrays
     - PASS, VDD 0.737%, VSS 0.689%
     - PASS, VDD 0.770%, VSS 0.720%
   * - IR drop, levels added
     - PASS, VDD 1.497%, VSS 1.459%
     - PASS, VDD 1.547%, VSS 1.508%
   * - instances changed by the ECO
     - (the signed-off layout)
     - PASS, engine 0.68% (71 added, 144 resized), top 1.55% (320 added, 18 resized, 4 moved)
   * - ``bench-netlist``, every level's netlist linked
     - PASS: wide and small422
     - PASS, wide and small422 on the ECO netlists

Sign-off's gatesim ran every bench run on the synthesised and routed netlists of each revision, and all
passed.

ECO rounds
----------

The engine's round is that of release 2.1: +2.1 ps at the start, +21.1 ps at the end by its own timer, with
215 of 31,772 instances changed. The top's round starts at +14.3 ps at 870 ps (``chr2_ready`` into
``u_engine2/chr_ready``). Ten port buffers were sized up (setup +26.9 ps after them), setup repair found
no violation, and hold repair, with no endpoint below its 5 ps margin, still padded 369 endpoints that met
hold narrowly with 320 buffers. The round counted 342 of 22,318 instances changed (1.53%), against 75 in
release 2.1, and the eco-share check 1.55% of the top's 21,998 signed-off instances. The line buffer has no round. The ECO scripts in ``eco/`` all ran.

The layout picture ``runs/pitaya_top_routed.png`` is drawn again from this run's routed top.

Not signed off
--------------

- ``pitaya_top`` and ``pitaya_top_eco``: SIGNOFF OPEN on ``ir`` alone, a ``tool:`` row; the own check
  ``top-ir`` stands in.
- The size against the estimate of about 118,000 (``signoff/pending``, ``placed_cells``): 135,638 placed
  cells at 909 ps and 136,242 at 870 ps.

Weaknesses
----------

- The top's placed cells rose by 945 (6.4%) for a repair of 24 cells; the cause was not analysed.
- The top's ECO round changed 342 instances against 75 in release 2.1, most of them hold padding that no
  failing endpoint asked for.
- The IR sum and the top's own drop fell, and neither change was analysed.
- The wrap runs leave out the walk of a first row on global row 1 or 2 across the wrap, and row 3 after
  it (run record The global-row wrap).
- The one_row case reaches the moved-on-engine path only because the one-row picture ends inside the
  6,000-cycle hold. Two one-row pictures in a row are checked by the ordering models alone.
- The integration guide's clock arrivals at TT and FF, and the split of layout cells by kind, were not
  taken again.
