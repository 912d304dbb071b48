Release 1.0: both revisions from a clean clone
==============================================

Release 1.0 is commit ``7b92554``. A clean clone of it, with an empty build folder, ran ``make signoff`` once
at 8 threads on 2026-12-21 from 05:53 to 08:31 UTC. The call built every level of both revisions to GDS,
signed off all six configurations one at a time, ran the own checks at 909 and 870 ps and built the
hand-off views. Every step ran, and it ended with the one failed step, the ECO checks, whose flat timing
misses at 870 ps::

    make signoff: failed: eco-checks

The three final netlists at 909 ps are bit for bit those of the working build on which the closure at the
outline and the second ECO attempt were made (run records of those names). Excerpts of each sign-off run
are in ``runs/signoff_LEVEL.txt``, and its figures in ``runs/signoff.csv``, which each run's record check
compared (16 to 25 figures a level, every one within 2% and PASS at all six).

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
     - PASS, 28 checks
     - +21.4 / +9.1
     - utilisation 54.04%
   * - pitaya_linebuf
     - PASS, 28 checks
     - +61.5 / +11.6
     - utilisation 45.92%
   * - pitaya_top
     - OPEN, 29 passed, ir open
     - +27.9 / +14.2
     - outline 104,663 um2; levels and goals pass
   * - pitaya_engine_eco
     - PASS, 29 checks
     - +14.0 / +13.6
     - frozen passes
   * - pitaya_linebuf_eco
     - PASS, 28 checks
     - +40.2 / +11.6
     - the signed-off layout
   * - pitaya_top_eco
     - OPEN, 30 passed, ir open
     - +6.1 / +14.2
     - frozen, lvs and drc pass

The top's ``ir`` item is open in both revisions as a ``tool:`` row: sign-off draws each partition's whole
current at the partition's centre (run record "Closure at the outline", section IR drop at the top)::

    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 1.2024 % (at most 1), 8.42 mV at u_engine0 (87.378, 44.061) [open: tool: ...]

Own checks
----------

``own-checks STAGE=final`` after the three signed-off levels, and the ECO checks at ``STAGE=eco`` after the
three ECO configurations:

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
     - PASS
     - PASS, netlists
   * - scan shift, twelve chains
     - PASS
     - PASS
   * - SLVT share
     - PASS, 10.9%
     - PASS, 11.0%
   * - flat timing, func setup SS / hold FF
     - PASS, +19.4 / +13.6; shift and capture pass
     - FAIL, -0.25 on ``ref3_ready`` into engine 3 / +14.0; shift and capture pass
   * - idle standard-cell power
     - PASS, 8.9% of full load
     - PASS, 8.9% (3.00 of 33.77 mW, TT)
   * - the top's own drop (top-ir)
     - PASS, VDD 0.747%, VSS 0.583%
     - PASS, VDD 0.780%, VSS 0.609%
   * - IR drop, levels added
     - PASS, VDD 1.506%, VSS 1.353%
     - PASS, VDD 1.558%, VSS 1.397%
   * - instances changed by the ECO
     - (the signed-off layout)
     - PASS, engine 0.58% (41 added, 167 resized), top 0.03%

ECO rounds
----------

The rounds repeat those of the second ECO attempt (run record "ECO to 870 ps") exactly. Worst paths at
870 ps as each round names them, and as sign-off times the result:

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
     - +14.9 / +13.5 ps; sign-off's worst setup path ``lb_rsp_data[152]`` to ``response_data[152]``
       (+14.0)
     - 208 of 36,162 instances (0.58%), 615 nets routed again
   * - pitaya_linebuf
     - no round: +40.2 ps at 870 ps as signed off
     -
     - none
   * - pitaya_top
     - +9.4 / +17.1 ps
     - +9.4 / +17.1 ps; sign-off's worst setup path ``rec0_valid`` into ``u_engine0`` (+6.1, against
       +27.9 at 909 ps)
     - 6 of 22,047 instances (0.03%), 12 nets routed again

The top's round named the worst path of its first path group, the reset bound, in place of the worst over
all groups; the script was corrected after this run (``573a01a``).

Hand-off
--------

``make handoff`` wrote 36 files for each revision into ``build/handoff/base`` and ``build/handoff/eco``
(database and DEF, GDS, netlist, SPEF, abstract, Liberty at SS, TT and FF, and the constraints of func,
shift and capture for each level), each listed with its size and SHA-256 sum in ``MANIFEST.txt``. The
views are built, not committed.

Not signed off
--------------

- ``pitaya_top`` and ``pitaya_top_eco``: SIGNOFF OPEN on ``ir`` alone, a ``tool:`` row; the own check
  ``top-ir`` stands in.
- The raised revision's flat timing misses by 0.25 ps (``signoff/pending``, ``flat_timing_870``).
