Release 1.2: both revisions from a clean clone
==============================================

Release 1.2 is commit ``2cbb87a``. It differs from release 1.1 (commit ``c967d4b``, run record "Release
1.1") in the top's layout scripts: the global-route hook sets the top's clock offsets again on the global
routes, and the repair after routing adds a delay buffer only where a branch is more than half a buffer
early and repairs slew once more on the extracted wires (run record "Top clock offsets on the global
routes"); and in the last line of ``make signoff``, which now names each configuration's verdict. The RTL,
constraints, floorplan and the partitions' layout scripts are those of release 1.1.

A clean clone of commit ``2cbb87a``, with an empty build folder, ran ``make signoff`` once at 8 threads on
2026-12-21 and 22 from 22:11 to 02:17 UTC. The call built every level of both revisions to GDS, signed off
all six configurations one at a time, ran the own checks at 909 and 870 ps and built the hand-off views.
Every step ran and none failed; the two tops are SIGNOFF OPEN (below). The run ended with exit code 0 and
the lines::

    signed off (SIGNOFF PASS): pitaya_engine, pitaya_linebuf, pitaya_engine_eco, pitaya_linebuf_eco
    not signed off: pitaya_top OPEN, pitaya_top_eco OPEN
    make signoff: no step failed; every own check passed, hand-off views built

The partitions give the same sign-off figures as in release 1.1, to the last digit that the reports print
(the ``figures`` lines of the excerpts compared), and the top and its ECO give the setup, hold, clock
latency, skew and cell area of the working run of commit ``9f38886``. Excerpts of each sign-off run
are in ``runs/signoff_LEVEL.txt`` (release 1.1's are in the repository at commit ``2cbb87a``), and the
record check of each run compared its figures with ``runs/signoff.csv`` (16 to 25 figures a level, every
one within 2% and PASS at all six).

After the run, sign-off renewed the top's moved figures in ``runs/signoff.csv`` from this run's databases:
``signoff run signoff/pitaya_top.toml --only slack,routing --record`` and the same for ``pitaya_top_eco``
(02:27 to 02:35 UTC, 8 threads, each with its own output folder) wrote setup and hold slack and wire length,
the same to the digit as the whole runs. The top's ``cell_area_um2`` and ``power_mw`` rows keep their
earlier record (2,179.8 um2 and 214.3 mW, within 2% of this run's 2,155.1 um2 and 213.0 mW): a partial
run with ``power`` read 214.26 mW where the whole run read 212.97 mW, so it was not recorded.

A clean clone of the same commit also ran CI (``.ci/run``, 4 threads, an empty HOME, ``env -i`` with only
PATH) beside it, from 22:47 to 23:11 UTC, and passed.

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
     - PASS, 28 checks (22:20 to 22:43 UTC)
     - +21.4 / +9.1
     - utilisation 54.04%
   * - pitaya_linebuf
     - PASS, 28 checks (22:43 to 22:53)
     - +61.5 / +11.6
     - utilisation 45.92%
   * - pitaya_top
     - OPEN, 29 passed, ir open (22:53 to 23:56)
     - +29.1 / +8.5
     - outline 104,663 um2; clock latency 474.7 ps, skew 41.7 ps at SS; levels and goals pass
   * - pitaya_engine_eco
     - PASS, 29 checks (00:30 to 00:51)
     - +14.0 / +13.6
     - frozen passes
   * - pitaya_linebuf_eco
     - PASS, 28 checks (00:51 to 00:57)
     - +40.2 / +11.6
     - the signed-off layout, no ECO round
   * - pitaya_top_eco
     - OPEN, 30 passed, ir open (00:57 to 01:42)
     - +18.9 / +8.5
     - frozen, lvs and drc pass

The top's ``ir`` item is open in both revisions as a ``tool:`` row, tried again here with sign-off 1.6d:
sign-off draws each partition's whole current at the partition's centre (run record "Closure at the
outline", section IR drop at the top), and reads the same point as in releases 1.0 and 1.1::

    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 1.2024 % (at most 1), 8.42 mV at u_engine0 (87.378, 44.061) [open: tool: ...]

At 870 ps it reads 1.2311% (8.62 mV) at the same point.

The top's clock
---------------

Sign-off's ``clock_latency_ns`` (the mean arrival of ``clk_reg`` at SS) is 474.7 ps, against 496.3 ps in
release 1.1 and the specification's aim of 480 ps (section Timing across boundaries); the mean arrival of
``clk`` is 460.5 ps, skew 41.7 ps, port skew 17.5 ps. The global-route hook removed 12 delay buffers in its
first pass (aim 441.0 ps at SS, 19.7 ps a buffer) and none in its second (444.2 ps). The top's final report
(SS, ps from the clock port)::

    u_engine0   6 cells (trunk 3, branch 2, tree 0, delay 0, gate 1), gate 230.2, pin 267.5, own insertion 172.2, registers 439.7
    u_engine1   7 cells (trunk 3, branch 1, tree 0, delay 2, gate 1), gate 231.8, pin 269.4, own insertion 172.2, registers 441.6
    u_engine2   7 cells (trunk 3, branch 1, tree 0, delay 2, gate 1), gate 231.4, pin 269.6, own insertion 172.2, registers 441.8
    u_engine3   6 cells (trunk 3, branch 2, tree 0, delay 0, gate 1), gate 225.6, pin 263.5, own insertion 172.2, registers 435.7
    u_linebuf  12 cells (trunk 3, branch 1, tree 0, delay 7, gate 1), gate 324.2, pin 358.3, own insertion 85.5, registers 443.8

Global route overflow 6 (1 / 1 / 6 in the final congestion report), detailed route violations 0, sign-off
DRC 0.

Own checks
----------

``own-checks STAGE=final`` after the three signed-off levels (23:56 to 00:35 UTC), and the ECO checks at
``STAGE=eco`` after the three ECO configurations (01:42 to 02:16 UTC):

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
     - PASS, 11.1% (top 4.8%, engine 12.2%, line buffer 0.2%)
   * - flat timing, func setup SS / hold FF
     - PASS, +17.48 / +13.61; shift and capture pass (hold at FF +9.51)
     - PASS, +14.84 / +13.99; shift and capture pass (hold at FF +9.51)
   * - idle standard-cell power
     - PASS, 8.8% of full load (2.850 of 32.294 mW, TT)
     - PASS, 8.8% (2.969 of 33.743 mW, TT)
   * - the top's own drop (top-ir), with the partitions' via arrays
     - PASS, VDD 0.762%, VSS 0.601% (0.0632 mV in an engine's 6,720 V6 cuts)
     - PASS, VDD 0.796%, VSS 0.628% (0.0647 mV in an engine's vias)
   * - IR drop, levels added
     - PASS, VDD 1.521%, VSS 1.372%
     - PASS, VDD 1.573%, VSS 1.417%
   * - instances changed by the ECO
     - (the signed-off layout)
     - PASS, engine 0.58% (41 added, 167 resized), top 0.04% (7 resized, 2 moved)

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
     - no round: +40.2 ps at 870 ps as signed off
     -
     - none
   * - pitaya_top
     - +12.9 / +17.2 ps, ``ref3_ready`` to ``u_engine3/ref_ready``
     - +29.0 / +17.2 ps, ``u_channel.req_valid_q`` to ``u_linebuf/req_valid``; sign-off +18.9 / +8.5
     - 8 port buffers to SLVT (``chr0``, ``chr3_ready``, ``rec0`` to ``rec3_valid``, ``ref0_ready``,
       ``ref3_ready``); 9 of 21,763 instances (0.04%), 18 nets routed again

The round's own timing at the top and sign-off's differ: the round reports setup +29.0 ps and hold
+17.2 ps in func, and sign-off setup +18.9 ps on ``chr2_ready`` in func and hold +8.5 ps in shift mode
(Weaknesses, below).

The layout picture ``runs/pitaya_top_routed.png`` was drawn from this run's routed top after the run
ended, with ``make top-picture`` (the drawing step of ``make picture-pitaya_top-routed``) given the
partitions' routed abstracts. The partitions' pictures were drawn for release 1.0 (commit ``7b92554``) and
not again; their inputs have not changed since.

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
  (``all_levels_cells``). Sign-off's placed cells of this run add up to 153,592.

Weaknesses
----------

- The top's worst hold is +8.5 ps (``s_axil_awaddr[9]`` into ``u_regs.write_address[7]``, shift mode, FF),
  against +14.2 ps in release 1.1 (run record "Top clock offsets on the global routes", Weaknesses).
- At 870 ps the top's setup on ``chr2_ready`` is +18.9 ps (+46.6 ps in release 1.1), since the ECO round
  sizes port buffers only up to its 30 ps margin.
- The round's own figures at the top (+29.0 / +17.2 ps) are not sign-off's (+18.9 / +8.5 ps). The round
  times func alone, on its own extraction, so it does not see the shift-mode hold; the 10 ps gap in func
  setup on ``chr2_ready`` was not traced in this run.
