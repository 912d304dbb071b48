Release 2.0: area recovery, from a clean clone
==============================================

Release 2.0 is commit ``44aff1e``. It holds the same function as release 1.3 (commit ``b9934c2``, run
record "Release 1.3") in 13.0% fewer placed cells and on a 4.1% smaller outline (run record "Area
recovery"):

- The engine clocks 27 groups of data registers (2,583 flops) through gates of their own instead of
  holding them by load gates (specification, section Clock gating), the one RTL change. The RTL is frozen
  from its commit, ``0ae6c6d``.
- Synthesis times with the constraints' own derates and at high effort.
- The placer's trial repair is left virtual, the line buffer's register tree is delayed to its SRAMs'
  clock arrival at FF, and the engine's repair aims further on its ready inputs.
- The outline is derived again from the recovered areas: 267.732 x 375.03 um, engines of 155.844 x
  83.97 um (specification, section Floorplan).

The testbenches, the case generator and the reference model are those of release 1.3; they are now locked
with the sign-off limits.

A clean clone of commit ``44aff1e``, with an empty build folder, ran ``make signoff`` once at 8 threads on
2026-12-23 from 01:08:04 to 03:11:37 UTC (2 h 4 min, against 2 h 35 min for release 1.3). The call built every level of both revisions to GDS,
signed off all six configurations one at a time, ran the own checks at 909 and 870 ps and built the
hand-off views. Every step ran and none failed. The run ended with the lines::

    signed off (SIGNOFF PASS): pitaya_engine, pitaya_linebuf, pitaya_engine_eco, pitaya_linebuf_eco
    not signed off: pitaya_top OPEN, pitaya_top_eco OPEN
    make signoff: no step failed; every own check passed, hand-off views built

Every figure of the release run equals that of run C3 in the working build (run record "Area recovery"),
which ran the same layout inputs at the same thread count; the record check of each configuration
compared its figures with ``runs/signoff.csv``, which C3's whole sign-off had written (PASS at all six, 16 to 25 figures a configuration).
Excerpts of each sign-off run are in ``runs/signoff_LEVEL.txt``, written by ``scripts/signoff_excerpt.py``
from the run's log.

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
     - PASS, 28 checks (01:13 to 01:23 UTC)
     - +27.1 / +12.7
     - utilisation 53.94%; record 24 of 24
   * - pitaya_linebuf
     - PASS, 28 checks (01:24 to 01:28)
     - +66.3 / +18.7
     - utilisation 45.95%; record 16 of 16
   * - pitaya_top
     - OPEN, 29 passed, ir open (01:28 to 01:54)
     - +50.3 / +14.1
     - outline 100,408 um2; clock latency 445.6 ps, skew 46.7 ps at SS; levels and goals pass; record 25 of
       25
   * - pitaya_engine_eco
     - PASS, 29 checks (02:14 to 02:24)
     - +18.8 / +14.1
     - frozen passes; record 24 of 24
   * - pitaya_linebuf_eco
     - PASS, 28 checks (02:24 to 02:28)
     - +57.5 / +18.7
     - the signed-off layout, no ECO round; record 16 of 16
   * - pitaya_top_eco
     - OPEN, 30 passed, ir open (02:28 to 02:53)
     - +30.5 / +14.0
     - frozen, lvs and drc pass; record 25 of 25

The top's ``ir`` item is open in both revisions as a ``tool:`` row. Tried again with sign-off 1.6d on this
release's databases, it reads 1.7394% (12.2 mV) on VDD at 909 ps and 1.7789% (12.5 mV) at 870 ps, at
``u_engine0`` (84.462, 41.361). That point, engine 0's centre, lies 5.2 um from the nearest VDD strap on M7
(78.908 and 89.708 um), where release 1.3's lay 2.1 um from one and read 8.42 mV. The analysis still
draws each partition's whole current at that one point. The own check ``top-ir`` stands in (below).

Coverage and mutants: branches 716 of 718 at the top and 575 of 577 in the engine, the same two branches
uncovered as in release 1.3 (``cclm_model.v`` line 343, else; ``engine_ctrl.v`` line 392, then), with 50
covered branches fewer, the load conditions that became gate enables. Mutants 29 of 30 and 19 of 20 at
the top, 28 of 30 and 20 of 20 in the engine, 27 of 30 and 19 of 20 in the line buffer, as in release 1.3.

Before and after
----------------

Release 1.3 from its run record and ``runs/signoff.csv`` at ``b9934c2``; release 2.0 from this run. Power
is sign-off's figure for each level at TT on the workload; the top's includes its partitions. Slacks in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3
     - release 2.0
     - change
   * - placed cells, engine (909 / 870 ps)
     - 33,343 / 33,366
     - 28,663 / 28,686
     - -14.0%
   * - placed cells, line buffer
     - 4,939
     - 3,853
     - -22.0%
   * - placed cells, top's own (909 / 870 ps)
     - 15,281 / 15,332
     - 15,134 / 15,203
     - -1.0%
   * - placed cells, whole design (909 / 870 ps)
     - 153,592 / 153,735
     - 133,639 / 133,800
     - -13.0%
   * - logic cells, engine / line buffer / top
     - 29,060 / 2,824 / 10,316
     - 24,685 / 2,778 / 10,463
     - -15.1% / -1.6% / +1.4%
   * - logic cells, whole design (``all_levels_cells``)
     - 129,380
     - 111,981
     - -13.4%
   * - cell area, engine / line buffer / top, um2
     - 4,753.4 / 626.5 / 2,179.8
     - 4,322.2 / 544.6 / 2,150.4
     - -9.1% / -13.1% / -1.4%
   * - die area, engine / line buffer / top, um2
     - 13,881.5 / 26,917.6 / 104,663
     - 13,086.2 / 26,719.3 / 100,408
     - -5.7% / -0.7% / -4.1%
   * - setup SS / hold FF at 909 ps, engine
     - +21.4 / +9.1
     - +27.1 / +12.7
     -
   * - setup SS / hold FF at 909 ps, line buffer
     - +61.5 / +11.6
     - +66.3 / +18.7
     -
   * - setup SS / hold FF at 909 ps, top
     - +29.1 / +8.5
     - +50.3 / +14.1
     -
   * - flat func setup SS / hold FF at 909 ps
     - +17.48 / +13.61
     - +35.13 / +13.48
     -
   * - setup SS / hold FF at 870 ps, engine
     - +14.3 / +12.2
     - +18.8 / +14.1
     -
   * - setup SS / hold FF at 870 ps, line buffer
     - +40.2 / +11.6
     - +57.5 / +18.7
     -
   * - setup SS / hold FF at 870 ps, top
     - +36.2 / +8.5
     - +30.5 / +14.0
     -
   * - flat func setup SS / hold FF at 870 ps
     - +8.69 / +13.99
     - +14.12 / +14.52
     -
   * - power at 909 ps, engine / line buffer / top (whole), mW
     - 36.26 / 61.82 / 214.29
     - 34.51 / 61.41 / 205.76
     - -4.8% / -0.7% / -4.0%
   * - standard-cell power on the workload, whole design (idle-power), mW
     - 32.29
     - 23.34
     - -27.7%
   * - ECO share, engine / top
     - 0.27% / 0.30%
     - 0.25% / 0.36%
     -

Hold at FF at 909 ps falls by 0.13 ps in the flat run, and the top's setup at 870 ps by 5.7 ps; both stay
above release 1.3's worst figures at their clock, as the area recovery requires (every level's worst setup
at or above +17.48 ps at 909 ps and +8.69 ps at 870 ps, every hold at or above +8.5 ps).

Own checks
----------

``own-checks STAGE=final`` after the three signed-off levels (01:54 to about 02:11 UTC), and the ECO checks at
``STAGE=eco`` after the three ECO configurations (02:53 to 03:11 UTC):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - 909 ps
     - 870 ps
   * - floorplan on the routed databases
     - PASS, engine 53.94%, line buffer 45.95%, channels at most 12 um, outline 1.401:1
     - (the same layout)
   * - four-state reset, RTL and netlists
     - PASS, no unknown control output
     - PASS, netlists
   * - scan shift, twelve chains
     - PASS, 2,650 + 2,651 flops an engine, 450 in the line buffer, 2,889 in the top
     - PASS, the same chains
   * - SLVT share
     - PASS, 15.4% (top 5.1%, engine 17.3%, line buffer 0.6%)
     - PASS, 15.5% (top 5.1%, engine 17.4%, line buffer 0.6%)
   * - flat timing, func setup SS / hold FF
     - PASS, +35.13 / +13.48; shift and capture pass (hold at FF +13.48)
     - PASS, +14.12 / +14.52; shift and capture pass (hold at FF +14.52)
   * - idle standard-cell power
     - PASS, 11.7% of full load (2.733 of 23.340 mW, TT)
     - PASS, 11.7% (2.850 of 24.388 mW, TT)
   * - the top's own drop (top-ir), with the partitions' via arrays
     - PASS, VDD 0.570%, VSS 0.583%
     - PASS, VDD 0.595%, VSS 0.609%
   * - IR drop, levels added
     - PASS, VDD 1.329%, VSS 1.354%
     - PASS, VDD 1.372%, VSS 1.398%
   * - instances changed by the ECO
     - (the signed-off layout)
     - PASS, engine 0.25% (23 added, 56 resized), top 0.36% (69 added, 7 resized)
   * - ``bench-netlist``, every level's netlist linked
     - PASS: wide 489,703 cycles; small422 75,421 cycles
     - PASS, the same cycle counts, on the ECO netlists of the engine and the top

Flat shift now times the D paths beside the scan paths, since scan_en is left free there (run record "Area
recovery"), so its hold at FF equals func's. The full-width and 4:2:2 4x4 runs pass on the RTL, on each
level's netlist with the others in RTL (sign-off's gatesim) and on every level's netlist linked, in both
revisions.

ECO rounds
----------

The engine's round starts at +2.3 ps at 870 ps (``u_model.g_component[0].shift[3]`` to
``u_model.beta_cb[11]``) and ends at +18.5 ps by its own timer, on ``slot`` to ``u_ctrl.gather_word[1]``,
with 79 of 31,372 instances changed (0.25%); sign-off reads +18.8 / +14.1. Its setup repair stopped at
+18.2 ps on ``cmd_valid`` to ``u_ctrl.command_head[10]``, short of the round's 25 ps aim. The top's round
ends at +30.4 ps on ``chr0_ready`` to ``u_engine0/chr_ready``, with 76 of 21,476 instances changed (0.35%);
sign-off reads +30.5 / +14.0. The line buffer has no round: it meets 870 ps as signed off (+57.5 ps).

The layout picture ``runs/pitaya_top_routed.png`` is drawn again from this run's routed top.

Hand-off
--------

``make handoff`` wrote 36 files for each revision into ``build/handoff/base`` and ``build/handoff/eco``,
each listed with its size and SHA-256 sum in ``MANIFEST.txt``, as in release 1.3. The views are built, not
committed.

Not signed off
--------------

- ``pitaya_top`` and ``pitaya_top_eco``: SIGNOFF OPEN on ``ir`` alone, a ``tool:`` row; the own check
  ``top-ir`` stands in.
- The size against the estimate of about 118,000 (``signoff/pending``, ``placed_cells``): 133,639 placed
  cells at 909 ps and 133,800 at 870 ps.

Weaknesses
----------

- The engine's ECO round stops at +18.5 ps, short of its 25 ps aim, and flat timing at 870 ps reads
  +14.12 ps in func, 4.6 ps below the engine's own sign-off.
- Hold repair puts 1,455 buffers into an engine, 781 more than before the register gates, whose load gates
  had also been hold delay (run record "Area recovery").
- Branch coverage keeps two uncovered branches out of fewer, so its share falls slightly (above).
- The idle share is 11.7% of full load against 8.8%, because the register gates lower the full load more
  than the idle power.
- The integration guide's clock arrivals at TT and FF were not taken again.
- The ECO round's timer was 5.1 ps pessimistic on ``clk_reg`` setup in release 1.3; not measured again.
