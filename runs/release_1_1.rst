Release 1.1: both revisions from a clean clone
==============================================

Release 1.1 is commit ``c967d4b``. It differs from release 1.0 (commit ``7b92554``, run record "Release
1.0") in the ECO round, which now sizes the buffers of input ports with little setup slack
(``eco/port_buffers.tcl``, run record "ECO to 870 ps", section Fourth attempt), and in the top's own drop
check, which now counts each partition's current through its via arrays (run record "Own checks", section
The top's own drop). The RTL, constraints, floorplan and layout scripts of the base revision are those of
release 1.0.

A clean clone of commit ``c967d4b``, with an empty build folder, ran ``make signoff`` once at 8 threads on
2026-12-21 from 11:13 to 16:50 UTC. The call built every level of both revisions to GDS, signed off all
six configurations one at a time, ran the own checks at 909 and 870 ps and built the hand-off views.
Every step ran and passed, and the run ended with exit code 0 and the line::

    make signoff: both revisions signed off at every level, every own check passed, hand-off views built

That line overstates: ``make signoff`` counts a SIGNOFF OPEN (exit 0) as passed, and the top is OPEN in
both revisions (below). The target now names each configuration's verdict in its last line instead
(``scripts/signoff_summary.py``, commit ``9dc6759``, after this run).

The three routed levels at 909 ps give the same sign-off figures as in release 1.0, to the last digit that
the reports print (setup, hold, utilisation, power, drop and cell counts), and the ECO rounds print the
same figures as the working build of the fourth ECO attempt. Excerpts of each sign-off run are in
``runs/signoff_LEVEL.txt``, and its figures in ``runs/signoff.csv``, which each run's record check compared
(16 to 25 figures a level, every one within 2% and PASS at all six).

A clean clone of the same commit also ran CI (``.ci/run``, 4 threads, an empty HOME, ``env -i`` with only
PATH) beside it, from 11:24 to 11:46 UTC, and passed.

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
     - PASS, 28 checks (11:49 UTC)
     - +21.4 / +9.1
     - utilisation 54.04%
   * - pitaya_linebuf
     - PASS, 28 checks (11:58)
     - +61.5 / +11.6
     - utilisation 45.92%
   * - pitaya_top
     - OPEN, 29 passed, ir open (13:21)
     - +27.9 / +14.2
     - outline 104,663 um2; levels and goals pass
   * - pitaya_engine_eco
     - PASS, 29 checks (14:34)
     - +14.0 / +13.6
     - frozen passes
   * - pitaya_linebuf_eco
     - PASS, 28 checks (14:44)
     - +40.2 / +11.6
     - the signed-off layout, no ECO round
   * - pitaya_top_eco
     - OPEN, 30 passed, ir open (16:00)
     - +34.5 / +14.2
     - frozen, lvs and drc pass

The top's ``ir`` item is open in both revisions as a ``tool:`` row, tried again here with sign-off 1.6d:
sign-off draws each partition's whole current at the partition's centre (run record "Closure at the
outline", section IR drop at the top), and reads the same point as in release 1.0::

    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 1.2024 % (at most 1), 8.42 mV at u_engine0 (87.378, 44.061) [open: tool: ...]

At 870 ps it reads 1.2311% (8.62 mV) at the same point.

Own checks
----------

``own-checks STAGE=final`` after the three signed-off levels (13:21 to 14:07 UTC), and the ECO checks at
``STAGE=eco`` after the three ECO configurations (16:01 to 16:47 UTC):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - 909 ps
     - 870 ps
   * - floorplan on the routed databases
     - PASS, engine 54.04%, line buffer 45.92%, channels at most 12 um, outline 1.399:1
     - (the same layout)
   * - four-state reset, RTL and netlists
     - PASS, 852 clk edges, no unknown control output
     - PASS, netlists, 852 clk edges
   * - scan shift, twelve chains
     - PASS, 2 x 5,301 flops an engine, 450 in the line buffer, 2,889 in the top
     - PASS, the same chains
   * - SLVT share
     - PASS, 10.9% (top 4.6%, engine 12.0%, line buffer 0.2%)
     - PASS, 11.1% (top 4.7%, engine 12.2%, line buffer 0.2%)
   * - flat timing, func setup SS / hold FF
     - PASS, +19.36 / +13.61; shift and capture pass
     - PASS, +17.86 / +13.99; shift and capture pass (release 1.0: -0.25 on ``ref3_ready``)
   * - idle standard-cell power
     - PASS, 8.9% of full load (2.875 of 32.319 mW, TT)
     - PASS, 8.9% (2.995 of 33.769 mW, TT)
   * - the top's own drop (top-ir), with the partitions' via arrays
     - PASS, VDD 0.756%, VSS 0.592% (0.0632 mV in an engine's 6,720 V6 cuts)
     - PASS, VDD 0.790%, VSS 0.618% (0.0647 mV in an engine's vias)
   * - IR drop, levels added
     - PASS, VDD 1.515%, VSS 1.362%
     - PASS, VDD 1.567%, VSS 1.407%
   * - instances changed by the ECO
     - (the signed-off layout)
     - PASS, engine 0.58% (41 added, 167 resized), top 0.09% (6 added, 11 resized, 2 moved)

ECO rounds
----------

Worst paths at 870 ps as each round names them:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - before the round
     - after the round
     - changed
   * - pitaya_engine
     - -6.4 ps, ``u_ds.last_sample[0]`` to ``u_ds.b_samples[9]``; hold +7.8 ps, ``cmd_valid`` to
       ``u_ctrl.command_count[1]``
     - +14.9 / +13.5 ps after routing; sign-off +14.0 / +13.6
     - 208 of 36,162 instances (0.58%), 615 nets routed again
   * - pitaya_linebuf
     - no round: +40.2 ps at 870 ps as signed off in release 1.0
     -
     - none
   * - pitaya_top
     - +9.4 / +17.1 ps, ``ref3_ready`` to ``u_engine3/ref_ready``
     - +33.3 / +17.1 ps, ``u_channel.req_valid_q`` to ``u_linebuf/req_valid``
     - 9 port buffers to SLVT (``chr0``, ``chr2``, ``chr3_ready``, ``rec0`` to ``rec3_valid``,
       ``ref0_ready``, ``ref3_ready``); 19 of 22,048 instances (0.09%), 38 nets routed again

Hand-off
--------

``make handoff`` wrote 36 files for each revision into ``build/handoff/base`` and ``build/handoff/eco``
(database and DEF, GDS, netlist, SPEF, abstract, Liberty at SS, TT and FF, and the constraints of func,
shift and capture for each level), each listed with its size and SHA-256 sum in ``MANIFEST.txt``. Each
timing view was written in a timer session of its own corner. The views are built, not committed.

Not signed off
--------------

- ``pitaya_top`` and ``pitaya_top_eco``: SIGNOFF OPEN on ``ir`` alone, a ``tool:`` row; the own check
  ``top-ir`` stands in.
- The size against the estimate of about 118,000 (``signoff/pending``, ``placed_cells``). This record
  first gave 129,380 as the placed total, but that figure is sign-off's logic count over all levels
  (``all_levels_cells``). Sign-off's placed cells of this run add up to 153,871.
