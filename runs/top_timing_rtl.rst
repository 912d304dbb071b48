Top timing by RTL changes
=========================

Runs: ``make place-pitaya_engine place-pitaya_linebuf views-pitaya_engine views-pitaya_linebuf
place-pitaya_top`` on the working tree of 2026-12-20 from 17:12 to 17:59 UTC, in a build folder of our own
(``FLOW_BUILD``), CCLM_LANES = 6, 909 ps, slow corner, scan flops in and stitched, 5% derates, 3% setup
uncertainty, ideal clocks, wires estimated from global placement. Slacks in ps.

Cause
-----

The partitions met 909 ps at global placement, and the top missed on paths that the RTL made too long. The
same classes failed at eight lanes (16:53) and again in our first run at six lanes (17:14):

.. list-table::
   :header-rows: 1

   * - class
     - 16:53, 8 lanes
     - 17:14, 6 lanes
   * - s_axil_awready, wready, arready
     - -157.3
     - -158.7
   * - u_merge.picture_count, block_count
     - -153.8
     - -86.9
   * - u_tracker.linebuf_enable_q, engine_enable_q, idle_count
     - -74.7
     - -64.5
   * - rec{n}_ready
     - -52.6
     - -692.5
   * - u_tracker.pred_written_q, pred_gathered_q
     - -36.4
     - +24.1
   * - u_dispatch.head
     - -24.8
     - -39.0

- The AXI4-Lite readies were gated by the register-domain reset synchroniser, which changes on any clk edge,
  also in the middle of a clk_reg cycle. That leaves one clk period for a path timed against half a clk_reg
  period::

      1    1.5   28.1   48.3  957.3 ^ u_sync_reg_rst.second_stage$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
                18.8    0.6 1013.1 v s_axil_wready (out)
                     -909.0  854.4   output external delay
                            -158.7   slack (VIOLATED)

- The engines' pic_done and blk_done pulses crossed the die and then entered the adders and the 32-bit carry
  chains of the counters in the same cycle.
- rec{n}_valid went from the west port to the tracker's gate terms in the north-east in the cycle left by
  the port budget. The strip copy of each gate enable, which qualifies rec{n}_ready, stood where the placer
  left it, and at six lanes one inverter of that path drove the wire back to the strip::

      1   35.6 1635.6  700.7  835.5 ^ _12128_/Y (INVxp33_ASAP7_75t_R)
                            -692.5   slack (VIOLATED)

  The other rec{n}_ready paths started at the core reset synchroniser by the north pins (rec0_ready -103.8).
- The tracker's 16-bit wrap-around row compare, the count select and a fanout of 14 shared one cycle.
- A dispatch queue head was loaded straight from the decode, through the row-base adder and the load
  decision, and the placer drew the head toward its engine.

Fix
---

RTL, all in the top's own files:

- ``pitaya_regs``: the synchronised register reset is registered again on clk_reg (``domain_rst_n``), which
  resets the domain and holds awready, wready, arready, bvalid and rvalid low. The ready registers reset to 1,
  so the readies are high in the first clk_reg cycle after the reset.
- ``pitaya_merge``: blk_done and pic_done are registered on arrival, and the sum of the four picture pulses
  has a register of its own before the counter.
- ``pitaya_strip``: rec{n}_valid is registered in the strip, and the tracker's gate terms take that register,
  so a stopped gate opens one cycle after rec{n}_valid rises. The strip has its own rst_n synchroniser for
  rec{n}_ready.
- ``pitaya_tracker``: the strip's enable copy is loaded with rec_valid_q | gate_hold, where gate_hold is a
  tracker register, high while the idle count after that edge is below 7. The row compare is registered,
  with the counts delayed beside it, and the predecessor counts leave through the select without an output
  register, so they still lag trk_* by two edges and the engines' settle count is unchanged.
- ``pitaya_dispatch``: each engine reads its oldest entry from the queue storage through its registered read
  pointer, and the separate head registers are gone. The skid and main registers take a copy of CONFIG with
  every command, so the PICTURE opcode no longer selects on the data path from the port.

Layout: ``flow/scripts/top_strip_registers.tcl`` (the top's ``PRE_GLOBAL_PLACE_TCL``) holds the strip
registers of each engine at the west end of the channel nearest its rec port, about 50 um from it, and the
strip's synchroniser in the middle channel, during global placement. ``top_strip.tcl`` frees them for
legalisation.

Attempts that failed on the way
-------------------------------

.. list-table::
   :header-rows: 1

   * - time
     - change
     - top WNS / TNS
     - why
   * - 17:20
     - readies, counters, rec{n}_valid register, strip synchroniser
     - -101.6 / -2,062
     - cmd_data into the skid and main registers through the PICTURE decode (-101.6); the enable copies
       parked in the channel between engines 2 and 3, 330 um from rec0_ready (-98.0)
   * - 17:24
     - strip registers held in the 5 um strip, copy loaded with the gate's own term
     - -264.5 / -463
     - synthesis built the shared term once at the tracker, so rec_valid_q crossed the die and came back
   * - 17:28
     - idle counters and enables moved into the strip
     - -640.2 / -4,276
     - the placer spread their gates over engine 0, where the smallest cells drove 24 to 33 fF
   * - 17:30
     - same, strip registers held in the channels
     - -172.4 / -9,552
     - the gate enables left the strip combinationally and reached dispatch's pop and the head enables
   * - 17:36
     - enables back in the tracker, copy from rec_valid_q and the gate's hold and state
     - -14.9 / -193
     - the tracker's row compare
   * - 17:40
     - row compare in a stage of its own, settle count of the engine raised to 4
     - +33.2 / 0
     - the engine, resynthesised with one more register, fell to -38.3 / -1,945 on lb_rsp_valid into its
       160 response_data enables, so this was withdrawn
   * - 17:44
     - compare registered, output register dropped, engine as before
     - -77.6 / -188
     - the head registers' enable came from the engines' cmd_ready through dispatch and back; 48 cells of
       the top stood over the partitions, one head register 39 um inside engine 1

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - level
     - 17:14 WNS / TNS
     - 17:47 and 17:59 WNS / TNS
     - utilisation
     - cells after synthesis (registers)
     - placed cells
   * - pitaya_engine
     - +3.5 / 0
     - +13.1 / 0
     - 51%
     - 28,389 (5,301)
     - 31,166
   * - pitaya_linebuf
     - +43.0 / 0
     - +40.0 / 0
     - 47%
     - 2,835 (450)
     - 3,639
   * - pitaya_top, own
     - -692.5 / -1,963
     - +58.0 / 0
     - 81% (partitions included)
     - 11,223 (3,005) before, 10,360 (2,895) after
     - 16,083

Placed counts leave out taps and macros. Four engines, the line buffer and the top's own cells come to
144,386 placed cells (126,751 after synthesis). The partitions synthesised to the same cell counts in both
columns, but their flow settings changed in between (both corners in every stage, partition wire
parasitics), so their rows compare the layouts only roughly.

The top's closest endpoints after the changes, and the former classes:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack
   * - u_engine1/rec_valid (port budget, closest of the top)
     - +58.0
   * - u_tracker.pred_later (registered row compare)
     - +62.6
   * - u_engine0/cmd_data (from the queue storage)
     - +79.6
   * - u_merge.picture_count
     - +120.5
   * - rec0_ready
     - +160.1
   * - u_tracker.linebuf_enable_q
     - +174.7
   * - s_axil_arready
     - +344.3

What was run
------------

- The project bench, all nine runs, in Verilator and in the four-state simulator, on the final RTL: all pass.
  The register reset run checks the readies low from the first clk_reg edge that sees the synchronised
  reset and high in the first clk_reg cycle after it.
- Two bad inputs, on copies of the RTL, in the project bench: awready without the domain reset (register
  reset run fails, 11 errors), and pred_* delayed by one more edge while the engines' settle count stays
  at 3 (workload run fails).
- Constraint and floorplan checks of the placed top (every constraint matches, 0 checks failed, chains 10
  and 11 complete), and the equivalence check of its placed netlist against the RTL (equivalent).
- A legalisation trial (detailed placement of the placed databases): top +46.0 / 0, engine +7.4 / 0, line
  buffer +39.1 / 0.

Not checked
-----------

- No clock tree, hold, routing or flat timing, and no early sign-off of these databases.
- The engine's worst path (lb_rsp_valid into the response_data enables) moves by about 50 ps with small
  changes of its netlist, and is left to the engine.
- The equivalence of the partitions' placed netlists was not rerun.
