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

Not done yet
------------

- RTL changes: none made yet. The QN inverters follow from the kit's flops and the register policy, and
  dispatch's FIFO depth is fixed by the architecture. The load gates are another matter: in C2's engine
  netlist 2,807 registers take D from an AO32 that holds them when their enable is low, and grouped by that
  enable, 2,553 of them sit in groups of 16 or more: the largest are u_ds.a_data (160 bits with its word and
offset), u_ctrl.rec_next (160), the engine's response_data (160), u_ctrl.lb_req_data (120 with its word and
offset), u_ctrl.second_kept (120), u_ref.entry (93 under one enable), u_ctrl.first_kept (70), the four
u_pred.buffer_data words (50 each) and u_ds.g_pair's words (40 to 49 each). A
  clock gate from the project's wrapper ahead of each such group would take the hold gate off every one of
  its registers, some 2,500 cells an engine and about 10,000 in all, which would bring the total under the
  aim. Synthesis cannot infer these gates while it keeps every register as written (its gating is not
  offered beside that register policy), so this is an RTL change: the storage and its enables are written
  into the specification, reviewed for faults (scan, the gates' test enable, the enables' timing to the
  gates, hold behind a gated branch) and then built. It is the next attempt.
- The aim of at most 138,000 placed cells: C2 stands at 145,862. What is left after changes 1 to 7 is
  mostly logic (27,507 synthesised cells of an engine's 31,661), ports (779 port buffers an engine, 1,691 at
  the top) and repair that the slacks ask for.
- The top's setup repair after the tree, above.
- The release run of both revisions on the new outline, and the own checks at both clocks.
