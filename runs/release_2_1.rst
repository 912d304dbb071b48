Release 2.1: two defects mended, test-mode constraints, from a clean clone
==========================================================================

Release 2.1 is commit ``f17287d``. It mends the CCLM down-sampling at the block's left and top edges
and the gathered count after a picture one CTU row high, and times ``test_mode`` and ``scan_en`` as inputs
in the test modes (run record "Two defects and the test-mode constraints"). The RTL is frozen from commit
``7835275``. The testbench, the case generator and the reference model gained the cases of both defects and
the standard's rule at the block edge; the line buffer's testbench and the sign-off limits are unchanged.

A clean clone of commit ``f17287d``, with an empty build folder, ran ``make signoff`` once at 8 threads on
2026-12-23 from 16:20:52 to 18:54:29 UTC (2 h 34 min). The call built every level of both revisions to GDS,
signed off all six configurations one at a time, ran the own checks at 909 and 870 ps and built the hand-off
views (36 files for each revision). Every step ran and none failed. The run ended with the lines::

    signed off (SIGNOFF PASS): pitaya_engine, pitaya_linebuf, pitaya_engine_eco, pitaya_linebuf_eco
    not signed off: pitaya_top OPEN, pitaya_top_eco OPEN
    make signoff: no step failed; every own check passed, hand-off views built

The working build ran the same layout inputs at the same thread count before (whole sign-off of each
configuration with ``--record``, 14:16 to 16:19 UTC, and the own checks after it). Every sign-off figure of
the release run equals the working build's (the simulation time aside), and the record check of each
configuration compared its figures with ``runs/signoff.csv`` and passed (16 to 25 items). Excerpts of each
sign-off run are in ``runs/signoff_LEVEL.txt``, written by ``scripts/signoff_excerpt.py`` from the run's
log. The own-check figures below are the working build's; the release run's own checks passed, and its
flat-timing, idle-power and IR lines read the same figures where they were compared.
``.ci/run`` passed with an empty HOME in a clean clone of ``f17287d`` (16:21 to 16:37 UTC, 4 threads, beside
the release run).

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
     - PASS, 28 checks (to 16:36 UTC)
     - +25.1 / +11.5
     - utilisation 54.58%; 29,015 placed cells; record 24 of 24
   * - pitaya_linebuf
     - PASS, 28 checks (16:36 to 16:40)
     - +66.3 / +18.7
     - utilisation 45.95%; 3,853 placed cells; record 16 of 16
   * - pitaya_top
     - OPEN, 29 passed, ir open (16:40 to 17:08)
     - +26.8 / +14.8
     - outline 100,408 um2; clock latency 442.4 ps, skew 42.0 ps at SS; levels and goals pass; 14,780
       placed cells; record 25 of 25
   * - pitaya_engine_eco
     - PASS, 29 checks (to 17:47)
     - +21.1 / +15.0
     - frozen passes; 29,086 placed cells; record 24 of 24
   * - pitaya_linebuf_eco
     - PASS, 28 checks (17:47 to 17:52)
     - +57.5 / +18.7
     - the signed-off layout, no ECO round; record 16 of 16
   * - pitaya_top_eco
     - OPEN, 30 passed, ir open (17:52 to 18:26)
     - +27.2 / +14.8
     - frozen, lvs and drc pass; 14,843 placed cells; record 25 of 25

The top's ``ir`` item stays open in both revisions as a ``tool:`` row: 1.746% (12.2 mV) on VDD at 909 ps
and 1.786% (12.5 mV) at 870 ps, at ``u_engine0`` (84.462, 41.361), the same point as in release 2.0. The own
check ``top-ir`` stands in (below).

In shift and capture every level now times the scan-enable pins from ``scan_en`` and the paths of
``test_mode``, with their hold checks, and passes (run record "Two defects and the test-mode constraints").

Coverage and mutants: every line at the top and in the engine; branches 761 of 763 at the top and 610 of
612 in the engine, the same two uncovered as in release 2.0 (``cclm_model.v`` line 343, else;
``engine_ctrl.v`` line 401, then). Mutants 29 of 30 and 19 of 20 at the top, 28 of 30 and 20 of 20 in the
engine, 27 of 30 and 19 of 20 in the line buffer, with the survivors listed in the testbench README.

Before and after
----------------

Release 2.0 from its run record; release 2.1 from this run. Slacks in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.0
     - release 2.1
     - change
   * - placed cells, engine (909 / 870 ps)
     - 28,663 / 28,686
     - 29,015 / 29,086
     - +1.2%
   * - placed cells, line buffer
     - 3,853
     - 3,853
     - 0
   * - placed cells, top's own (909 / 870 ps)
     - 15,134 / 15,203
     - 14,780 / 14,843
     - -2.3%
   * - placed cells, whole design (909 / 870 ps)
     - 133,639 / 133,800
     - 134,693 / 135,040
     - +0.8%
   * - logic cells, engine / line buffer / top
     - 24,685 / 2,778 / 10,463
     - 25,265 / 2,778 / 10,498
     - +2.3% / 0 / +0.3%
   * - setup SS / hold FF at 909 ps, engine
     - +27.1 / +12.7
     - +25.1 / +11.5
     -
   * - setup SS / hold FF at 909 ps, top
     - +50.3 / +14.1
     - +26.8 / +14.8
     -
   * - flat func setup SS / hold FF at 909 ps
     - +35.13 / +13.48
     - +31.89 / +12.89
     -
   * - setup SS / hold FF at 870 ps, engine
     - +18.8 / +14.1
     - +21.1 / +15.0
     -
   * - setup SS / hold FF at 870 ps, top
     - +30.5 / +14.0
     - +27.2 / +14.8
     -
   * - flat func setup SS / hold FF at 870 ps
     - +14.12 / +14.52
     - +15.40 / +14.76
     -
   * - ECO share, engine / top
     - 0.25% / 0.36%
     - 0.68% / 0.36%
     -
   * - IR drop, levels added, worst rail (909 / 870 ps)
     - VSS 1.354% / 1.398%
     - VSS 1.615% / 1.671%
     -

The top's setup at 909 ps is now set by ``chr2_ready`` into engine 2's ``chr_ready`` pin, a port path
through the west strip. The rise of the IR sum comes from the top's own drop (VSS 0.583% to 0.845%), whose worst points lie at clock buffers in the channel
(VSS at ``clock_branch_repeater13998``, (164.862, 259.740)); its cause was not analysed.

Own checks
----------

Run in the working build on the same layout before the release (14:57 to 16:30 UTC).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - 909 ps
     - 870 ps
   * - floorplan on the routed databases
     - PASS, engine 54.58%, line buffer 45.95%, channels at most 12 um
     - (the same layout)
   * - four-state reset, RTL and netlists
     - PASS, no unknown control output
     - PASS, netlists
   * - scan shift, twelve chains
     - PASS, 2,747 + 2,747 flops an engine, 225 + 225 in the line buffer, 2,817 + 92 in the top
     - PASS, the same chains
   * - SLVT share
     - PASS, 11.4% (top 3.9%, engine 12.7%, line buffer 0.6%)
     - PASS, 11.6% (top 3.9%, engine 13.0%, line buffer 0.6%)
   * - flat timing, setup SS / hold FF
     - PASS, func +31.89 / +12.89; shift and capture pass, with the SDCs unchanged
     - PASS, func +15.40 / +14.76; shift and capture pass
   * - idle standard-cell power
     - PASS, 11.2% of full load (2.673 of 23.919 mW, TT)
     - PASS, 11.2% (2.795 of 25.000 mW, TT)
   * - the top's own drop (top-ir), with the partitions' via arrays
     - PASS, VDD 0.770%, VSS 0.845%
     - PASS, VDD 0.805%, VSS 0.883%
   * - IR drop, levels added
     - PASS, VDD 1.530%, VSS 1.615%
     - PASS, VDD 1.582%, VSS 1.671%
   * - instances changed by the ECO
     - (the signed-off layout)
     - PASS, engine 0.68% (71 added, 144 resized), top 0.36% (63 added, 11 resized, 1 moved)
   * - ``bench-netlist``, every level's netlist linked
     - PASS: wide 490,303 cycles; small422 76,181 cycles
     - PASS, the same cycle counts, on the ECO netlists

Sign-off's gatesim ran every bench run, cclm_edges and one_row included, on the synthesised and routed
netlists of each revision, and all passed.

ECO rounds
----------

The engine's round starts at +2.1 ps at 870 ps (``u_ds.g_pair[3].g_segment[1].entry[0]`` to
``u_ds.b_samples[38]``) and ends at +21.1 ps by its own timer, on ``cmd_valid`` to
``u_ctrl.command_head[50]``, with 215 of 31,772 instances changed; sign-off reads +21.1 / +15.0. The top's
round changed 75 of 21,116 instances. The line buffer has no round. The ECO scripts in ``eco/`` all ran.

The layout picture ``runs/pitaya_top_routed.png`` is drawn again from this run's routed top.

Not signed off
--------------

- ``pitaya_top`` and ``pitaya_top_eco``: SIGNOFF OPEN on ``ir`` alone, a ``tool:`` row; the own check
  ``top-ir`` stands in.
- The size against the estimate of about 118,000 (``signoff/pending``, ``placed_cells``): 134,693 placed
  cells at 909 ps and 135,040 at 870 ps.

Weaknesses
----------

- Setup at 909 ps fell at the engine (-2.0 ps), the top (-23.5 ps) and in flat timing (-3.2 ps); every
  figure stays positive. The engine's ECO round ends short of its 25 ps aim.
- The IR sum rose by 0.26 points, and its cause was not analysed.
- The one_row case reaches the moved-on-engine path only because the one-row picture ends inside the
  6,000-cycle hold; no check shows that the path is reached. Two one-row pictures in a row are checked by
  the ordering models alone.
- Tracker rows wrap at 2^16, and a wrapped row 0 is taken as global row 0, whose predecessors count as all
  done. Found by reading the RTL; neither tested nor mended (65,536 rows after a core reset).
- The integration guide's clock arrivals at TT and FF, and the split of layout cells by kind, were not
  taken again.
