Top level, clock tree to GDS
============================

Runs: ``make route-pitaya_top gds-pitaya_top picture-pitaya_top-routed`` and trials of the same flow
in build folders of our own, on the working tree of 2026-12-20 from 18:25 to 20:48 UTC, then a
whole sign-off run at 21:06; 909 ps, 6 threads. The partitions are the abstracts and timing views of
their routed databases (``views_routed``): the final run read the engine routed at 20:17 and the
line buffer routed at 18:28, and merged their GDS of the same runs. Earlier rows read the engine of
18:09. Slacks in ps; "flow" rows come from the flow's final report, "sign-off" rows from ``signoff
run --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,placement,macros,grid,routing``,
whose figures the whole run repeated.

Clock tree
----------

The stock tree builder, tried on the placed top, balanced everything against the partitions' views
and came out with the top's registers at 438 ps of insertion at SS, nine levels and 179 buffers,
with the engine pins at 230 to 290 ps. We build the trunk ourselves (``top_clock_trunk.tcl``): a port
buffer at the clock pin, which sits on the north edge above the channel, repeaters down the channel,
and a root at the channel's mid-height, which is the height of the row between engines 1 and 2. The
root has a branch of its own for each of the six clock gates and one for the tree of the top's
registers, and the tree builder builds only below those branches.

- The partition gates are moved next to their partitions' clock pins. The netlist's ICGx1 took 90 ps
  and gave 155 ps of slew on the 11 fF of an engine's clock pin, which also lengthens the engine's
  own tree; ICGx4 takes 51 ps with 42 ps of slew.
- The trunk alone takes 156 ps at SS to the root's output: four BUFx16f over 190 um. An engine pin
  is 340 um of wire from the clock pin whatever the tree, and the engines' pins were reached at 247
  to 257 ps in the final run.
- Each partition's insertion delay is the mean clock arrival at its registers, from its clock pin
  without a driving cell, read from its routed database and extracted wires, one corner a session
  (``top_partition_insertion.tcl``). These are the arrivals that its port budgets count from. The
  views' clock tree paths span other things: in the views of 18:10 the engine's ran from 107 to 198
  ps over a few odd registers and the rest, and the line buffer's from 80 to 142 ps over its
  registers and its SRAM tree.
- ``top_clock_offsets.tcl`` then puts BUFx2 delay buffers ahead of each early branch until what it
  clocks (a partition's registers, the register clock's registers, or the top's own) is within 8 ps
  of the latest branch at SS.

The offsets set on placement estimates did not hold. Extracted, the register tree came out 25 ps
quicker than estimated and the partitions' branches 12 to 19 ps, so the partitions ended 5 to 27 ps
late; on the global routes the estimates read them 26 to 33 ps early instead, and hold repair put in
up to 3,448 buffers, most of them in the channel. Two changes followed:

- The router's estimates take the platform's extraction rules (``tools/top_parasitics.tcl``). On
  the routed design the placement estimates then reproduced the extracted offsets within 6 ps, and
  hold repair on the global routes fell to 320 to 460 buffers.
- After detailed routing, ``top_routed_repair.tcl`` extracts the design, times the branches again,
  adds delay buffers where needed, repairs setup, hold and slew on the extracted wires, and routes
  again every net whose pins changed. In the final run that was 2 delay buffers and 698 nets.

Final offsets on the extracted wires, ps:

.. list-table::
   :header-rows: 1

   * - level
     - pin, SS
     - insertion, SS
     - registers against the top's, SS
     - registers against the top's, FF
   * - u_engine0
     - 255.0
     - 198.2
     - +0.2
     - +5.5
   * - u_engine1
     - 253.5
     - 198.2
     - -1.3
     - -0.9
   * - u_engine2
     - 247.0
     - 198.2
     - -7.8
     - -5.6
   * - u_engine3
     - 256.8
     - 198.2
     - +2.0
     - +8.6
   * - u_linebuf
     - 368.2
     - 85.6
     - +0.8
     - -1.0

The top's registers are at 453.0 ps at SS and 272.3 ps at FF, and the register clock's at 453.8 and
266.3. That is 203 ps over the 250 ps aimed at: the engine's own tree takes 198 ps of it, and the
top's part to an engine pin about 250 ps, 156 ps of trunk and the rest in the branch and the gate.
Port budgets count from the mean arrival, so the insertion costs only the 5% derate on the part of
the clock paths that two registers do not share.

Routing in the channel
----------------------

The first global route failed with 14,517 tracks of overflow, all in the 12 um channel between the
engines and the line buffer::

    [WARNING GRT-1285] 1086 nets must cross the edge of the area from (169.9, 199.5) to
    (183.0, 285.6) um, but at these settings the router counts 1055 tracks across it

The partitions' abstracts block M1 to M6, and the top has only M7 above them, which runs north and
south, so every north-south wire of the top runs in the channel or, turning in the rows between the
engines, on M7 over them. Each engine's channel pins (about 420) stand in the upper half of its east
edge, about ten to a micron, and the tightest places were always at the top of those bands. What we
changed, one at a time:

- The dispatch queues (1,408 registers) and their read multiplexers lay strung along the channel.
  Held above their engines in the rows between engines through global placement
  (``top_dispatch_queues.tcl``), they took the overflow from 6,554 to 1,437 tracks.
- Layer adjustments for the top's global routing (``top_global_route_layers.tcl``): a tenth of M3
  for pin access, 5% of M5 and none of M7, in place of a quarter of every layer.
- The request register, which the placer had drawn with its multiplexers up to the top of engine 1's
  pins, is held beside the line buffer's request pins (``top_request_registers.tcl``).
- Cells are kept out of a 2.5 um strip of the channel along each partition's pins
  (``top_pin_access.tcl``), which took the overflow at the first global route from 638 to 232 once the
  engine's new views came in.

Trials that failed: the response registers held above their engines as well (placed -117.7,
overflow 2,099, because the 640 wires from them to the engine pins then ran down the pin bands); a
placement density of 40% and 55% in the channel during global placement (overflow 1,051 and 1,829);
and adjustments of 10 to 25% on every layer, which failed global routing outright. Two runs whose
global routing ended as the final one does, one gcell edge over, left the router with 23,790 and
37,092 violations, with the request register still beside engine 1's pins.

In the final run the first global route had 232 tracks of overflow against the adjusted capacity, and
the last incremental one one gcell edge a track over its free tracks::

    [INFO GRT-9010] 265 gcell edges exceed the adjusted capacity by 269 tracks; all have free tracks.
    [WARNING GRT-9014] 1 gcell edges have more wires than free tracks. Detailed routing has to find their way.

The router started at 9,013 violations and ended with none, and again with none after the repair
on the extracted wires.

Slew and the test enable
------------------------

Sign-off at 20:04 failed electrical on four pins, among them ``u_cg_engine2.u_icg/SE`` at 365 ps
against 320. test_mode is a constant 0 under the functional constraints that the flow reads, so
repair left its 340 um net alone once the gates had moved. ``top_test_enable.tcl`` lifts its case
analysis while the limits are repaired, after the tree and after routing. SLEW_MARGIN is 15. Putting slew repair ahead of hold repair after routing left 122 pins over, since hold repair put weak
buffers at the far ends of long wires; slew is now repaired last.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS
     - hold, FF
     - overflow, last global route
     - router violations
     - slew over
   * - 18:55 flow, queues held
     - +17.6
     - +6.6
     - 0 (44 edges over the adjusted capacity)
     - 0
     - 1
   * - 19:00 sign-off
     - +13.1
     - +6.1
     -
     -
     - 3
   * - 19:57 flow, request register held, routed repair
     - +14.1
     - +12.6
     - 0
     - 0
     - 1
   * - 20:04 sign-off
     - +15.0
     - +6.4
     -
     -
     - 4
   * - 20:42 flow, engine of 20:17, pin keep-outs
     - +9.8
     - +14.5
     - 1 edge, one track
     - 0
     - 0
   * - 20:48 sign-off
     - +6.3
     - +14.4
     -
     -
     - 0

The 20:48 sign-off passed all twelve groups: 25,257 endpoints timed, 2,194.7 um2 of the top's own
cells, 289.2 mm of wire. The flow from placement to the final report took 3 min 53 s (2 min 39 s in
detailed routing, under 2.5 GB), the GDS merge 23 s, and the sign-off groups 9 min 46 s.

Sign-off verdict
----------------

The whole run at 21:06 (44 min; the machine kept 30 GB or more free) ran in a copy of the working
tree whose open items stand in ``signoff/pending`` alone, because the tree also had ``tb/pending`` and
every run then stops with SIGNOFF ERROR. It passed 27 checks, DRC (no marker beyond the stock ones),
LVS, IR (0.71% of the top's 1%), power (151.5 mW, 145.2 of it the partitions'), bench, equivalence and
mutants among them, and failed three:

- ``structure``: 70 unread inputs, the reserved bits of ``cmd_data`` and the like, not listed under
  ``[[allow]]``.
- ``levels``: ``pitaya_linebuf: no run of its own has judged this GDS``. The engine's whole run
  passes.
- ``record``: no row for the top in ``runs/signoff.csv``, which a run with ``--record`` writes.

Flat timing across the levels (``make flat-timing STAGE=final FLAT_MODES=func``, 21:52, 3 min)
passed on the same databases: setup +4.0 at SS on ``chr0_ready`` into
``u_engine0/u_pred.buffer_count[2]``, the path that sign-off reads at +6.3 through the engine's view,
and hold +37.9 at SS and +12.8 at FF.

Checks seen to fail
-------------------

Each guard of the new scripts was run once on a bad input, in a scratch session:

.. list-table::
   :header-rows: 1

   * - bad input
     - caught by
   * - a buffer put between ``u_cg_engine0`` and ``u_engine0/clk`` in the placed top
     - the trunk script: ``u_engine0/clk is driven by bad_buffer5065, not by a clock gate``
   * - the placed top, which has no clock branches yet
     - the branch report: ``no clock branches in the design``
   * - a partition results folder that does not exist
     - the insertion delay script, ``ORD-0007``, exit 1

Not checked
-----------

- The GDS merges the partitions' GDS as they stood at 20:17 and 18:31; a later partition run needs the
  top to run again (the views, the insertion delays and the GDS all move with it).
- Flat timing in shift and capture.
- Global routing still ends with one gcell edge a track over; a small change of placement or of a
  partition's pins can decide whether the router closes. Spreading the engines' channel pins over the
  whole east edge would give the channel the most room.
- One routing seed and one placement.
