Release 1.3: full-width runs, 4:2:2 4x4 runs and the ECO timer, from a clean clone
===================================================================================

Release 1.3 is commit ``b9934c2``. It differs from release 1.2 (commit ``2cbb87a``, run record "Release
1.2") in three places, none of them in the RTL, the constraints, the floorplan or the layout scripts:

- The bench has two more runs, ``wide`` (pictures of the full 8K width, the 4:2:0 one five rows high) and
  ``small422`` (4:2:2 CTUs of 4x4 blocks), in sign-off's bench set and in the own check ``bench-netlist``
  (run record "Full-width and 4:2:2 4x4 runs").
- The ECO round's timer extracts as sign-off does, times each step with its own corner's reference
  register and holds ``scan_en`` at 0 in func (run record "ECO to 870 ps", section The round's timer
  against sign-off).
- The generator's wavefront order holds a row until the row four above it has ended, which changes only
  the case ``wide``.

A clean clone of commit ``b9934c2``, with an empty build folder, ran ``make signoff`` once at 8 threads on
2026-12-22 from 14:44:05 to 17:19:29 UTC on a machine of the same kind as release 1.2's, set up anew
(2 h 35 min, against 4 h 6 min for release 1.2 on the earlier machine). The call built every level of
both revisions to GDS, signed off all six configurations one at a time, ran the own checks at 909 and
870 ps and built the hand-off views. Every step ran and none failed. The run ended with exit code 0 and
the lines::

    signed off (SIGNOFF PASS): pitaya_engine, pitaya_linebuf, pitaya_engine_eco, pitaya_linebuf_eco
    not signed off: pitaya_top OPEN, pitaya_top_eco OPEN
    make signoff: no step failed; every own check passed, hand-off views built

The signed-off revision at 909 ps gives the figures of release 1.2 to the last digit that the reports
print, at every level: its layout inputs did not change. The raised revision differs, because the ECO
rounds now choose with the new timer. Excerpts of each sign-off run are in ``runs/signoff_LEVEL.txt``,
written by ``scripts/signoff_excerpt.py`` from the run's log, and the record check of each run compared its
figures with ``runs/signoff.csv`` (16 to 25 figures a level, PASS at all six).

After the run, sign-off renewed the moved figures of ``pitaya_engine_eco`` and ``pitaya_top_eco`` in
``runs/signoff.csv`` from this run's databases: ``signoff run signoff/CONFIG.toml --only slack,routing
--record -j 8``, each with its own output folder (17:24 to 17:29 UTC). They wrote setup and hold slack
and wire length, the same to the digit as the whole runs.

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
     - PASS, 28 checks (14:48 to 15:01 UTC)
     - +21.4 / +9.1
     - utilisation 54.04%; gatesim 24 of 24 items, the new runs among them
   * - pitaya_linebuf
     - PASS, 28 checks (15:01 to 15:05)
     - +61.5 / +11.6
     - utilisation 45.92%
   * - pitaya_top
     - OPEN, 29 passed, ir open (15:05 to 15:35)
     - +29.1 / +8.5
     - outline 104,663 um2; clock latency 474.7 ps, skew 41.7 ps at SS; levels and goals pass
   * - pitaya_engine_eco
     - PASS, 29 checks (16:04 to 16:18)
     - +14.3 / +12.2
     - frozen passes; 23 cells added, 74 resized, 9 moved
   * - pitaya_linebuf_eco
     - PASS, 28 checks (16:18 to 16:23)
     - +40.2 / +11.6
     - the signed-off layout, no ECO round
   * - pitaya_top_eco
     - OPEN, 30 passed, ir open (16:23 to 16:52)
     - +36.2 / +8.5
     - frozen, lvs and drc pass; 51 cells added, 11 resized, 8 moved

The top's ``ir`` item is open in both revisions as a ``tool:`` row. It was tried again here with sign-off
1.6d and reads the same point as in every release: 1.2024% (8.42 mV) at 909 ps and 1.231% (8.62 mV) at
870 ps, at ``u_engine0`` (87.378, 44.061).

Coverage and mutants are those of release 1.2 with the two new runs in the set: branches 766 of 768 at the
top and 625 of 627 in the engine; mutants 29 of 30 and 19 of 20 at the top, 28 of 30 and 20 of 20 in the
engine, 27 of 30 and 19 of 20 in the line buffer.

Placed cells, sign-off's ``placed_cells``: 33,343 an engine, 4,939 in the line buffer and 15,281 in the top
at 909 ps, 153,592 in all; 33,366, 4,939 and 15,332 at 870 ps, 153,735 in all (153,756 in release 1.2,
whose engine round changed more cells).

Global route overflow 2 in the engine, 0 in the line buffer and 6 at the top (final congestion report
1 / 1 / 6), detailed route violations 0 at every level, sign-off DRC 0.

Own checks
----------

``own-checks STAGE=final`` after the three signed-off levels (15:35 to 16:03 UTC), and the ECO checks at
``STAGE=eco`` after the three ECO configurations (16:52 to 17:18 UTC):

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
     - PASS, 10.9% (top 4.7%, engine 12.0%, line buffer 0.2%)
     - PASS, 11.0% (top 4.8%, engine 12.1%, line buffer 0.2%)
   * - flat timing, func setup SS / hold FF
     - PASS, +17.48 / +13.61; shift and capture pass (hold at FF +9.51)
     - PASS, +8.69 / +13.99; shift and capture pass (hold at FF +9.54)
   * - idle standard-cell power
     - PASS, 8.8% of full load (2.850 of 32.294 mW, TT)
     - PASS, 8.8% (2.967 of 33.737 mW, TT)
   * - the top's own drop (top-ir), with the partitions' via arrays
     - PASS, VDD 0.762%, VSS 0.601%
     - PASS, VDD 0.796%, VSS 0.628%
   * - IR drop, levels added
     - PASS, VDD 1.521%, VSS 1.372%
     - PASS, VDD 1.573%, VSS 1.417%
   * - instances changed by the ECO
     - (the signed-off layout)
     - PASS, engine 0.27% (23 added, 74 resized), top 0.30% (51 added, 11 resized, 4 moved)
   * - ``bench-netlist``, every level's netlist linked
     - PASS: wide 489,703 cycles, 108 CTU changes checked; small422 75,421 cycles
     - PASS, the same cycle counts, on the ECO netlists of the engine and the top

The full-width and 4:2:2 4x4 runs thus pass on the RTL (sign-off's bench at every level), on each level's
netlist with the others in RTL (sign-off's gatesim) and on every level's netlist linked, in both revisions.
No functional ECO was needed.

ECO rounds
----------

Worst paths at 870 ps as each round names them, and sign-off's figures of the same database:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - before the round
     - after the round
     - changed
   * - pitaya_engine
     - +2.0 ps, ``u_ds.a_segment[1]`` to ``u_ds.b_samples[9]``; hold +8.9 ps, ``cmd_valid`` to
       ``u_ctrl.command_count[1]``
     - +14.1 / +12.0 ps after routing; sign-off +14.3 / +12.2
     - 97 of 36,144 instances (0.27%), 290 nets routed again
   * - pitaya_linebuf
     - no round: +40.2 ps at 870 ps as signed off
     -
     - none
   * - pitaya_top
     - +9.2 ps, ``ref3_ready`` to ``u_engine3/ref_ready``; hold +15.8 ps
     - +36.3 / +16.3 ps in func, ``u_channel.req_valid_q`` to ``u_linebuf/req_valid``; sign-off +36.2 in
       func, hold +8.5 in shift
     - 9 port buffers to SLVT (``chr0``, ``chr2``, ``chr3_ready``, ``rec0`` to ``rec3_valid``,
       ``ref0_ready``, ``ref3_ready``) and 51 hold buffers; 66 of 21,814 instances (0.30%), 131 nets
       routed again

Each round now reads its worst path within 0.2 ps of sign-off. With the old timer the engine's round
started at -6.4 ps and changed 208 instances; with sign-off's extraction it starts at +2.0 ps and changes 97.
The top's round gives the database of the working run recorded in run record "ECO to 870 ps" to the digit.

The engine's own margin is the same as before (+14.3 ps alone), but flat timing of the whole design at
870 ps reads +8.69 ps on ``u_engine0/u_ds.a_segment[0]`` to ``u_ds.b_samples[79]``, where release 1.2 read
+14.84 ps. Inside the top the engine's registers see the top's tree and its reconvergence credit (43.4 ps
on that path), and the path reads 5.6 ps worse than in the engine alone, as hold inside a block did
before. The check passes; the lower figure is listed as a weakness.

The layout picture ``runs/pitaya_top_routed.png`` was not drawn again: the top's routed database gives
release 1.2's sign-off figures to the digit (slack, wire length 277,226.969 um, cell area, clock latency).

Hand-off
--------

``make handoff`` wrote 36 files for each revision into ``build/handoff/base`` and ``build/handoff/eco``
(database and DEF, GDS, netlist, SPEF, abstract, Liberty at SS, TT and FF, and the constraints of func,
shift and capture for each level), each listed with its size and SHA-256 sum in ``MANIFEST.txt``. Each
timing view was written in a timer session of its own corner, from constraints without a port driver.
The views are built, not committed.

Not signed off
--------------

- ``pitaya_top`` and ``pitaya_top_eco``: SIGNOFF OPEN on ``ir`` alone, a ``tool:`` row; the own check
  ``top-ir`` stands in.
- The size against the estimate of about 118,000 (``signoff/pending``, ``placed_cells``): 153,592 placed
  cells at 909 ps and 153,735 at 870 ps.

Weaknesses
----------

- The top's worst hold is +8.5 ps in both revisions (``s_axil_awaddr`` into the register block, shift
  mode, FF).
- Flat timing at 870 ps is +8.69 ps in func, 5.6 ps below the engine's own sign-off, since the engine's
  round aims at 25 ps but its sizing and threshold swaps stop at +14.1 ps (+14.9 ps in release 1.2), and
  the flat run adds the top's tree.
- The round's timer stays 5.1 ps pessimistic on ``clk_reg`` setup, and the flow's final report after the
  round still reads the router's own extraction (run record "ECO to 870 ps").
