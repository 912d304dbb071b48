Area recovery
=============

Work toward release 2.0: the same function in fewer placed cells and a smaller outline. This record
accounts for every placed cell of release 1.3, gives the cause of each large item, and measures each change
that followed. Release 1.3 stays the signed-off release until release 2.0 is recorded; nothing here is
signed off. Slacks in ps, at 909 ps unless named otherwise.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - run
     - what
     - when (2026-12-22, UTC), where
   * - A
     - ``make layout`` at 8 threads on commit ``3f8dc9d``, whose layout inputs are release 1.3's, and
       ``make unit-counts``. The placed counts equal release 1.3's sign-off figures: 33,343 per engine,
       4,939 in the line buffer, 15,281 at the top, 153,592 in all.
     - 19:52 to 20:04 in the working build; again from 21:21 in a clean clone for the tables below
   * - P1 to P5
     - probes on the databases of run A and of the trials (``scripts/probes/``): electrical repair without
       the placement's buffers (P1), clock arrivals and where hold chains end (P2), hold chains and the slack
       without them (P3), the top's setup ends and clock pin arrivals (P4), the paths from one port (P5)
     - 20:15 to 21:45
   * - T1 to T8
     - trial runs, each in a clone of the working tree with one change more (below); 4 threads for T1 to
       T5 and T7, 8 for T6 and T8
     - 20:18 to 21:45
   * - C1
     - ``make layout`` on the working tree with changes 1 to 3, sign-off's slack check on each level
       (``signoff run --only slack``)
     - 20:50 to 21:22
   * - C2
     - ``make layout`` on the working tree with changes 1 to 6 and the new outline (change 7), the floorplan
       checks, sign-off's slack and electrical checks on each level, the ECO rounds to 870 ps (``make
       eco-layout``), flat timing at 909 ps and the engine's equivalence check at placement
     - 21:46 to 22:05
   * - G1, G2
     - trials of the engine's register gates on C2's outline, ``make layout`` at 6 threads in the working
       build: 22 gates (G1, every level, with sign-off's size, slack, electrical and clocks checks) and
       27 gates (G2, the engine only)
     - 22:47 to 23:15
   * - C3
     - ``make layout`` at 8 threads on the working tree with changes 1 to 6, the 27 register gates (change
       8) and the outline derived again (change 9); the floorplan checks, sign-off's size, slack and
       electrical checks on each level, the ECO rounds to 870 ps, the own checks and the whole sign-off of
       each configuration
     - from 23:17

The tables of cells by unit and by kind are written by ``scripts/cell_account.py``, which reads the
synthesised, placed and routed netlists and the synthesis run that keeps the units apart, sorts every routed
standard cell into one kind by where it first appears and the name that the flow's step gave it, and stops
with an error on a cell that fits no kind. Taps, fill, decap cells, SRAMs and partitions are left out, as
sign-off's ``placed_cells`` leaves them out. The unit run keeps each module apart, which costs a little
(the engine's registers count 5,341 there against 5,301 in the flat netlist).

Where the cells go (release 1.3, run A)
---------------------------------------

.. include:: area_accounting_1_3.rst

Causes
------

**Registers and what each one carries.** The engine holds 5,301 registers. The kit's flops give only QN
(DFFHQNx*; the one flop with Q, DFFHQx4, has no scan twin and is not used), and synthesis keeps every
register's own polarity, which the equivalence check, the scan swap and sign-off's reset check follow. In
the engine's netlist of run A, 4,391 registers drive an inverter on QN, and 2,847 take D from an AO32 that
loads or holds them. Flops, these inverters and the load gates are about 12,500 of the engine's 29,063
synthesised cells. engine_ctrl (1,748 registers), ref_builder (1,325) and luma_downsample (747) hold most
of them. At the top, pitaya_dispatch's 1,569 registers are mostly its four FIFOs of 8 commands of 44 bits
(1,408 flops), a depth that the architecture fixes.

**Synthesis recipe.** Synthesis timed with a late derate of 1.10 over the constraints' 1.05. With the
constraints' own derates the engine comes out at 28,537 cells instead of 29,063 (-526, 1.8%) and meets
909 ps by synthesis's own estimate (+3 ps, against -10 ps at 1.10). At high effort it comes out at 27,947
(-590 more, 40 s against 8 s).

**Timing-driven placement kept its trial repair.** The placer repairs the netlist on the way as a trial,
and by default keeps what it inserted: 2,097 buffers and inverters in the engine, 456 in the line buffer and
1,952 at the top (run A, ``3_3_place_gp``), of which 1,746, 437 and 1,802 stay to the routed database.
Probe P1 took the 752 buffers among them out of the placed engine (the inverters cannot be taken out alone)
and repaired the electrical limits again: 367 buffers on 157 nets met every slew, capacitance and fanout
limit.

**Hold buffers: the line buffer's SRAM clock came after its registers.** The line buffer's SRAM tree starts
beside the clock port and reaches SRAMs up to 150 um away; at FF it clocked the SRAMs at 92 to 100 ps and
the registers at 50 to 53 ps (probe P2). The SRAMs need 50 ps of hold on every input and the port budgets
count from the mean register arrival, so every path from a port or a register into an SRAM needed the
47 ps offset again as hold delay, on each bit and each bank. Hold repair put 1,260 buffers beside 2,824 cells
of logic; 799 chains end at SRAM pins or at the gates right before them. In the engine the SRAMs are clocked
28 ps before the registers and only 15 chains end at an SRAM.

**Hold buffers: margins and padding.** In the engine, 439 of the 970 hold chains end at scan inputs and 189
at D pins (probe P3): short register-to-register paths under the engine's 15 ps hold margin. That margin
stays: flat timing reads hold inside a partition a few ps worse than the partition's own run, and a trial
with 10 ps (T3) saved only 149 buffers. At the top, hold repair on the global routes found 57 ends under the
15 ps margin (worst +4.4) and added 447 buffers, and the repair after routing found none under its 10 ps
margin but padded 341 ends that met it narrowly, with 317 buffers (the router's message RSZ-9495). In the
top's routed database 278 of the 298 chains that end at a D pin would meet 8.5 ps at FF without their
buffers, and all but 5 would meet 15 ps at SS. Part of this is the port budgets' reference register: the
top's constraints take one register for both corners, and in run C1 the one taken was clocked 34 ps before
the mean of the top's registers at FF (234.6 against 268.5 ps, probe P4), so every hold path from a top
input looked 34 ps tighter in the flow than at that corner's mean.

**Port buffers, tie cells, clock tree.** Sign-off wants a buffer on every port that switches: 786 in an
engine, 308 in the line buffer and 1,686 at the top. Tie cells are one per tied SRAM or partition pin (128,
64 and 80). The clock trees are 165, 31 and 236 cells. None of these is a recovery target.

**Repair after placement.** 856 cells in an engine and 132 at the top: setup repair after the tree, on the
global routes and after routing.

Changes and what each gained
----------------------------

Each change was tried in a clone and measured on the routed database, since hold buffers and the clock
trees come only after the tree step; the placed count is given where the change acts at placement. Runs at 4
threads differ from those at 8 by a few hundred cells, so only runs at the same count are compared.

.. list-table::
   :header-rows: 1
   :widths: 6 46 12 12 12 12

   * - run
     - change
     - engine
     - line buffer
     - top
     - taken
   * - A
     - release 1.3
     - 33,343
     - 4,939
     - 15,281
     -
   * - T1
     - the placer's trial repair left virtual (``GPL_KEEP_OVERFLOW = 0``); the engine placed 29,985 cells at
       ``3_3_place_gp`` against 31,964
     - 32,255
     - 4,816
     - 14,691
     - 1
   * - T2
     - T1, and hold repaired first on the global routes, not after the tree
     - 32,262
     - 4,938
     -
     - no: no gain
   * - T3
     - T1, synthesis with the constraints' derates, and an engine hold margin of 10 ps
     - 31,581
     -
     -
     - derates (2); margin not
   * - T4
     - T1, the line buffer's register tree delayed to its SRAMs' arrival at SS
     -
     - 4,280
     -
     - 3
   * - C1
     - 1, 2 and 3 together, 8 threads
     - 31,800
     - 4,071
     - 15,145
     -
   * - T5
     - C1, no padding beyond the hold margin (``-hold_missed_only``, with the flow's own repair on the
       global routes left to the hook)
     - 31,704
     - 3,953
     -
     - no: the engine lost 7 ps of setup
   * - T6
     - C1, the engine's repair aims further on its ready inputs (below)
     - 31,927
     - 4,071
     - 13,933
     - 4
   * - T7
     - T6, layout's area recovery on paths with slack (``set_opt_config -spend_slack 1``)
     - 31,702
     -
     -
     - no: gives slack away
   * - T8
     - T6, synthesis at high effort; the line buffer's register tree balanced at FF instead of SS
     - 31,485
     - 3,926
     -
     - 5, 6
   * - C2
     - 1 to 6 on the new outline (7), 8 threads
     - 31,661
     - 3,853
     - 15,365
     -
   * - G1
     - C2 with 22 register gates in the engine, 6 threads
     - 29,117
     - 3,853
     -
     - 8
   * - G2
     - G1 with the five further groups that meet the rule (27 gates), 6 threads
     - 28,265
     -
     -
     - 8
   * - C3
     - 1 to 6 and 8 on the outline derived again (9), 8 threads
     - 28,663
     - 3,853
     - 15,134
     -

1. ``GPL_KEEP_OVERFLOW = 0`` in each level's flow settings.
2. Synthesis times with the constraints' derates (``tools/synth.tcl``).
3. The partitions' tree step (``flow/scripts/post_cts.tcl``) puts buffers ahead of the register tree until
   the registers' mean arrival is within 8 ps of the SRAMs'. Where the SRAMs are reached first, as in the
   engine, it adds none.
4. The engine's repair aims at 45% of the period and 120 ps outside on ``ref_ready`` and ``chr_ready``
   (``flow/scripts/partition_aims.tcl``); the constraints, views and sign-off keep the budget of 45% and
   40 ps.
5. Synthesis at high effort (``tools/synth.tcl``).
6. Change 3 balances the trees at FF. Balanced at SS, the line buffer's registers came out 15 ps before its
   SRAMs at FF in T8's first try (3 delay buffers, 709 hold buffers), since the delay buffers shrink more
   from SS to FF than the SRAM tree's long wires; balanced at FF it took 4 delay buffers and 369 hold
   buffers.
7. The outline derived again from T8's routed areas (specification, section Floorplan).
8. The engine's register gates (specification, section Clock gating): 27 gates from the project's wrapper
   take the load gates off 2,583 registers that load one value under one enable.
9. The outline derived again from G2's routed engine (6,763.6 um2): engine 155.844 x 83.97 um, top 267.732
   x 375.03 um (specification, section Floorplan).

**Why change 4.** With change 1 alone, the top lost setup on the paths from the die's ready inputs into the
engines: C1's top read +10.2 in the flow's final report and +5.5 at sign-off (release 1.3: +29.1). Its worst
path runs from ``chr0_ready`` (input delay 410 ps, 45% of the period) through the port buffer and a hold
buffer (80 ps in all) to ``u_engine0/chr_ready``, whose setup in the engine's timing view rose from 145 ps
(release 1.3) to 185 ps (probe P4). Inside the engine the path fans out from ``chr_ready`` to the
prediction pipeline's enables, 307 ps at SS, and meets the engine's own budget with 73 ps to spare (probe
P5); the placer's kept repair had made it faster than the budget asks, which the top had come to rely on.
The top's side costs 40 ps more than the budget's strip, and the engines' registers are clocked up to 16 ps
before the top's reference register at SS. With change 4 the view's setup is back to 143 ps and T6's top
reads +44.9 in the flow.

Run C2
------

C2 places 145,862 cells in all, 7,730 (5.0%) fewer than release 1.3, on an outline of 103,375 um2 (1.2%
smaller). Its accounting:

.. include:: area_accounting_c2.rst

.. list-table:: Timing of C2 against release 1.3 (sign-off's slack check, setup SS / hold FF)
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - release 1.3
     - C1
     - C2
   * - engine
     - +21.4 / +9.1
     - +27.9 / +10.3
     - +24.5 / +13.6
   * - line buffer
     - +61.5 / +11.6
     - +62.3 / +16.7
     - +66.3 / +18.7
   * - top
     - +29.1 / +8.5
     - +5.5 / +15.7
     - +32.6 / +16.1

Flat timing of C2 at 909 ps (``make flat-timing STAGE=final``): func at SS +31.32 setup and +37.08 hold
(release 1.3: +17.48 setup in func). The ECO rounds to 870 ps on C2's databases (``make eco-layout``): the
engine's round starts at -8.5 and ends at +23.4 by its own timer with 210 of 34,477 instances changed (0.61%;
release 1.3: +14.1), and the top's starts at +12.4 and ends at +22.1. The engine's placed netlist is proved
equal to the RTL (``make eqcheck-pitaya_engine``, exit 0, 86 s).

The top's count swings with its placement. Right after the tree, C2's top missed setup by up to 562 ps on
789 ends, mostly the writes into dispatch's queues, whose registers stand in the rows between the engines,
far from the decode in the north-east; the repair sized 6,538 cells and added 1,476 buffers. T6's top
missed by 191 ps on 264 ends and took 278 buffers, and release 1.3's by 206 ps on 91 ends and took 65. So
the top's placed count lies between about 13,900 and 15,400 with the same settings.

Third attempt: the engine's register gates (G1, G2, C3)
--------------------------------------------------------

**Cause.** In C2's engine netlist 2,807 registers take D from an AO32 that holds them while their enable is
low, and 2,553 of them sit in groups of 16 or more under one enable. Synthesis cannot infer clock gates
while it keeps every register as written, so the gates are written in the RTL: the specification's section
Clock gating gives the rule, the 27 groups (2,583 registers) and their enables, and the design review's
DR-23 to DR-27 the faults that its review found before the build.

**Gain.** The engine's synthesis falls from 27,939 to 24,689 cells and its placed count from 31,661 to
28,663. The line buffer is unchanged and the top, on the smaller outline, places 15,134 cells. C3 places
133,639 cells in all, 19,953 (13.0%) fewer than release 1.3 and below the aim of 138,000, on an outline of
100,408 um2 (4.1% smaller).

.. list-table:: The engine's placed cells by kind, C2 and C3 (``scripts/cell_account.py``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - kind
     - C2
     - C3
     - change
   * - synthesis, kept
     - 27,507
     - 24,345
     - -3,162
   * - port buffers and tie cells
     - 907
     - 924
     - +17
   * - clock tree (27 gates and their branches)
     - 211
     - 267
     - +56
   * - hold buffers
     - 674
     - 1,455
     - +781
   * - electrical repair
     - 411
     - 325
     - -86
   * - timing repair after placement
     - 1,951
     - 1,324
     - -627
   * - timing-driven placement
     - 0
     - 23
     - +23
   * - placed, all
     - 31,661
     - 28,663
     - -2,998

**Hold buffers.** The load gates were also hold delay: each stood in front of a D pin and loaded its
register's QN, which slowed the register's own output. Without them the short paths into the gated
registers and along the chains are faster at FF, and hold repair adds 781 buffers an engine. Probe P6
(``scripts/probes/gated_hold_ends.tcl`` on C3's routed engine at FF) finds 765 of the 1,023 hold chains
that end at a flop ending at a gated one (495 at SI, 270 at D). The clock is not the cause: it reaches the
gated flops 2.9 ps after the free ones on average (84.4 against 81.5 ps, each group spread over 10 to 11
ps), and on the shift paths that got buffers the capture clock comes 0.2 to 3.9 ps after the launch clock
on average, by kind of path.

**Timing.** At 909 ps every level has more setup and hold margin than in release 1.3.

.. list-table:: Timing of C3 (sign-off's slack check, setup SS / hold FF)
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - release 1.3
     - C2
     - C3
   * - engine
     - +21.4 / +9.1
     - +24.5 / +13.6
     - +27.1 / +12.7
   * - line buffer
     - +61.5 / +11.6
     - +66.3 / +18.7
     - +66.3 / +18.7
   * - top
     - +29.1 / +8.5
     - +32.6 / +16.1
     - +50.3 / +14.1

Flat timing of C3 at 909 ps (``make flat-timing STAGE=final``): func at SS +35.13 setup and +34.03 hold,
func at FF +13.48 hold; shift and capture pass. The first flat run failed in shift with 14,824
unconstrained endpoints: the shift mode holds scan_en at 1, which holds the register gates' test enables,
and the timer passes no clock edge through such a gate. The flat run now leaves scan_en free in shift, as
it leaves test_mode free in the test modes, so shift times the D paths beside the scan paths.

The ECO rounds to 870 ps on C3's databases: the engine's round starts at +2.3 and ends at +18.5 by its own
timer with 79 of 31,372 instances changed (0.25%), and the top's ends at +30.4 with 76 of 21,476 (0.35%).
The engine's round stopped short of its 25 ps aim on ``cmd_valid`` to ``u_ctrl.command_head``.

**Function.** The testbench, the case generator and the model are unchanged. On the gated RTL the engine's
bench, coverage and mutants pass (28 of 30 and 20 of 20 caught, as in release 1.3), and so do the top's
(29 of 30 and 19 of 20, as in release 1.3). Branch coverage keeps the same two uncovered branches
(``cclm_model.v`` line 343, else; ``engine_ctrl.v`` line 392, then). The 50 branches fewer in each count
(575 of 577 in the engine against 625 of 627, 716 of 718 at the top against 766 of 768) are the load
conditions that became gate enables, all of them covered before. Because the same two stay uncovered, the
percentages fall slightly (99.65% against 99.68% in the engine, 99.72% against 99.74% at the top). The
engine's placed netlist is proved equal to the RTL (``make eqcheck-pitaya_engine``, exit 0). The SLVT share
rises from 11.3% to 15.4% of all cells (17.3% in the engine), under the 35% limit.

Whole sign-off of C3, each configuration in turn at 6 jobs with ``--record`` (23:27 to 01:01 UTC):
``pitaya_engine``, ``pitaya_linebuf``, ``pitaya_engine_eco`` and ``pitaya_linebuf_eco`` SIGNOFF PASS, and
``pitaya_top`` SIGNOFF OPEN on ``ir`` alone. ``pitaya_top_eco`` failed its power and levels checks at
first, because it reads the ECO partitions' reports from their default folders and these runs wrote
elsewhere; run again beside them, both pass and ``ir`` stays open. The top's ``ir`` reads 1.74% (1.78% at
870 ps) at ``u_engine0``, whose centre now lies 5.2 um from the nearest VDD strap (2.1 um in release 1.3);
the own check ``top-ir`` gives VDD 0.595% and VSS 0.609% at 870 ps. Every own check passes at both clocks:
flat func at 870 ps +14.12 setup at SS and +14.52 hold at FF, the ECO touching 0.25% of the engine's and
0.36% of the top's instances, idle power 11.7% of full load (2.73 of 23.34 mW at 909 ps, against 8.8% of
32.29 mW in release 1.3, since the gates lower the full load), SLVT 15.4%.

Not done yet
------------

The release run of these layout inputs from a clean clone gave C3's figures to the digit (run record
Release 2.0). Left open:


- The 781 hold buffers an engine that now stand where the load gates' delay was (above). Stitching each
  gated group's flops together on the chains, or a lower hold margin on the shift paths, might take some of
  them back. Neither was tried.
- The engine's ECO round ends at +18.5 ps by its own timer, short of its 25 ps aim.
