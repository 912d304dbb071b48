Design review
=============

The plan (now the specification) was reviewed before design work began, from the requirements and the
plan alone. Each fault below was shown with a failing case, and the plan was fixed before the RTL was
written. DR-1 to DR-11 come from that review, DR-12 to DR-14 from a second review of the plan, and later
rows from our own runs. DR-19 to DR-22 are gaps in the tests and in the ECO round, found by reading
release 1.2 as a hand-off, and name the run that closes each. DR-23 to DR-27 come from a review of the
engine's register gates (specification, section Clock gating) that hunted for faults in the text and the
change before the gates were built. That review found no block that loads in a cycle other than before. With
the same seed the testbench's gating, reset and edge counts were cycle-identical with and without the gates,
a monitor on the gated clocks of engine 0 saw them unknown only inside the power-up reset, and the kit
cell's model has no delay that could let a gated register see a value already updated at the same edge. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An engine finishes the last CTU of its row and starts its 22 write-back words at one slot in four.
       With no command left for it and no valid output it counts as idle, its gate closes after 8 cycles with
       two words written, and the next row waits for ever. A rec burst longer than 8 beats also closed the
       gate.
     - high
     - Busy covers unfinished commands, pending write-back words, partly combined words, gathers in flight
       and valid outputs. The gate opens on the level of rec{n}_valid.
     - +test=gating (picture end with no further command for that engine, long rec bursts), +test=pictures,
       assertion gate_open_while_busy in pitaya_tracker
   * - DR-2
     - An engine gated off before rst_n falls sees no edge during reset and keeps a half-taken block. At
       power-up the gates close before the engines are reset, and ref and chr valid stay unknown.
     - high
     - The synchronised core reset forces every partition gate open. The divider holds the clk_reg gate open
       in a joint reset.
     - +test=core_reset (gate closed when rst_n falls, then traffic), four-state reset simulation
   * - DR-3
     - CTU 1's first luma word 10 holds samples 120 to 131. Writing it whole needs CTU 0's samples 120 to 127,
       which the engine no longer holds, so the row below gathers wrong samples. It recurs at every CTU edge
       where 128c mod 12 is 8 or 4, in luma and chroma.
     - high
     - Tail register with the last luma and chroma word of the previous write-back. The last word of a range
       is merged with the row g-1 samples already gathered.
     - +test=edges (CTU columns 0 to 4, every gathered window against the model)
   * - DR-4
     - A 4:2:2 64x64 CCLM unit has a 32x64 chroma block of 2,048 down-sampled samples, but the banks hold
       1,536. Cb waits for rows that Cr has not released, or Cr reads overwritten rows.
     - high
     - The banks are used as a ring and the down-sampler waits for the predictor, so rec{n}_ready can wait on
       chr{n}_ready. The interface states this order.
     - +test=formats (4:2:2 64x64 CCLM with chr{n}_ready low in bursts)
   * - DR-5
     - Two pictures of 512x512: engine 0 finishes row 0 of the first and starts row 0 of the second, and its
       write-back to column 0 collides with row 2 of the first. A stream that sends row g+4 before row g ends
       puts two rows on one engine, and row counts that restart at 0 mistake a finished row for an unstarted
       one.
     - high
     - Row g+4 follows all of row g. The tracker counts rows across pictures. The last row of a picture does
       not write back. Row 0 of the next picture waits for the previous picture's last row (see DR-12).
     - Murphi models with a picture boundary, +test=pictures (pictures 4 and 6 CTUs wide, back-pressure on
       the trailing engine), +test=boundary, assertions row_after_write_backs and gather_after_write_back
       in engine_ctrl
   * - DR-6
     - A gather raised one cycle past the engine's slot waits three cycles for the slot and six more, nine
       against the seven allowed.
     - high
     - Engines raise gathers only in their own slot phase, from a registered copy of the counter, so every
       gather returns six cycles after its request.
     - pipeline Murphi model (including an engine that acts a cycle after its slot), assertions
       read_answered_in_six and response_only_for_read in pitaya_engine, request_at_slot in engine_ctrl
   * - DR-7
     - 4:2:0 64x64 CCLM units with 12 lanes: 16 luma samples a cycle give 4 down-sampled samples, so chroma
       cannot leave at 12 a cycle over a coding unit, and reading each sample once for Cb and once for Cr
       halves the rate again.
     - medium
     - Lanes work in Cb and Cr pairs on one down-sampled sample. The stated rate holds while a block is
       predicted, and the sustained rate, bounded by the rec port, is reported. 6 to 12 lanes stay allowed.
       Above eight lanes the 4:2:0 rate stays at the down-sampler's 8 samples a cycle, short of CCLM_LANES.
     - +test=workload (chroma samples a cycle while predicting and over whole coding units)
   * - DR-8
     - The engine and top shares of the ref0_data budget add up only if both sets of registers are clocked
       together. With the top tree's latency to u_cg_engine0 counted twice, the port paths and cmd_ready fail
       above about 280 ps of insertion, and hold at FF with 0 ps minimum input delay is in nobody's budget.
     - high
     - Budgets count from the mean register arrival. The top tree reaches each partition pin early by the
       partition's insertion delay, and 250 ps of insertion is aimed at. Hold delay cells go in the west
       strip. The closure at the outline derived the insertion from the longest branch instead (specification,
       section Timing across boundaries) and aims at 480 ps.
     - flat timing at SS and FF, sign-off clock check on port registers. Needs routed partitions.
   * - DR-9
     - rec0_ready formed from the tracker's enable in the north-east travels about 420 um (about 190 ps at
       SS) to the west edge and fails its 40% budget above about 180 ps of insertion.
     - high
     - A copy of each gate enable is registered in the west strip beside its rec{n}_ready port and ANDed
       there.
     - placed and routed timing of rec{n}_ready at the top. Needs a routed top.
   * - DR-10
     - 16-deep FIFOs and the channel registers make about 4,900 flops, half of the top's 10,000 cells, while
       the line buffer as organised holds 4,000 to 6,000 cells, so the total falls short of 118,000.
     - medium
     - Dispatch FIFOs of 8. CCLM_LANES is chosen after the first synthesis to bring the placed total nearest
       118,000, and the planned sizes follow the measured counts. Nothing is added to reach a size.
     - first synthesis with its lane trial and cell counts by unit and level (run record First synthesis)
   * - DR-11
     - Regions sized from DFFHQNx1 flops grow when scan swaps in SDFHx1 after the floorplan, about 220 um2 in
       an engine, which lifts it from 54% to about 56.5%.
     - medium
     - Regions are derived with every flop at SDFHx1 area plus 8% for tree and repair buffers.
     - floorplan check of placed utilisation in CI
   * - DR-12
     - The picture-boundary rule ignored the word shared by two CTU ranges. Word 21 holds luma samples 252 to
       263, four of CTU 1's range and eight of CTU 2's. Row 0 of the next picture could destroy samples that
       the previous picture's last row had not gathered, or have its own samples overwritten by the previous
       picture's second-last row.
     - high
     - Row g writes back CTU c only after row g-1 has gathered range c+1 or finished its gathers.
     - Murphi models (the weaker rule fails in them), +test=pictures, +test=boundary (the weaker rule fails
       at both of its boundaries), assertion write_back_after_gather in engine_ctrl
   * - DR-13
     - A PICTURE command changed the shadow configuration (format, width) under the previous picture's
       unfinished rows. A register reset did the same through the default values.
     - high
     - The configuration is stamped into each CTU command at dispatch, so a row keeps its picture's
       configuration.
     - +test=pictures, +test=reg_reset
   * - DR-14
     - Core reset raised rec{n}_ready on a gated engine, because the gate enable and its west-strip copy were
       both forced open while the engine's registered reset took effect two cycles later. Beats were accepted
       during reset.
     - high
     - The copy is held at 0 while the synchronised core reset is asserted. Only the gate enable is forced
       open.
     - +test=core_reset
   * - DR-15
     - The first placement of the top: rec{n}_valid enters at the west edge, crosses to the tracker in the
       north-east for the gate's next-state term, and comes back west to the strip's enable copy, two
       crossings of the die in one cycle (-75 ps at global placement). The fix of DR-9 covered only the
       ready path.
     - medium
     - rec{n}_valid is registered in the west strip before it enters the gate's next-state term, so a
       stopped gate opens one cycle after rec{n}_valid rises. No beat is taken early, because rec{n}_ready
       is the engine's ready ANDed with the copy.
     - +test=gating, +test=core_reset; placed timing of the top (run record "Top timing by RTL changes")
   * - DR-16
     - A PICTURE command waiting behind a stalled BLOCK took the CONFIG register only when it reached the
       decode register, so a CONFIG write made after the port handshake changed the picture's format.
     - high
     - The command carries the CONFIG value of the cycle in which it was accepted at the port.
     - +test=pictures (CONFIG rewritten right after each PICTURE)
   * - DR-17
     - The first routed top drew 21.1% of full load at idle against the limit of 15%. The partitions drew
       little more than leakage, but about 3,000 of the top's own flops ran on the free clock, 1,408 of them
       in the dispatch queues and 783 in the channel.
     - high
     - The queue storage is clocked through u_dispatch.u_cg_queue (enabled by main_valid), and the
       channel's request register and each response register through gates of their own on the line
       buffer's enable. The top's clk chain crosses these gates, which test_mode holds open in the test
       modes.
     - idle-power on the routed netlists; assertion channel_clocked_while_active (fails in six bench runs
       with the channel gate on engine 1's enable)
   * - DR-18
     - The engines' and line buffer's chains end on flops that no reset clears, so scan_out[9:0] stayed
       unknown after reset in func mode on the netlists.
     - low
     - Every scan_out is ANDed with test_mode, the partition chains in the RTL and the top's at stitching.
     - reset-x-netlist
   * - DR-19
     - No run had driven a picture of the full 8K width. The bench reached 33 CTUs, so line-buffer rows 45 to
       79 and 125 to 159 of every bank, the tracker's and dispatch's counts past CTU 33 and the gathers and
       write-backs at the right edge of a 60-CTU row were untested, on RTL and on netlists.
     - medium
     - A case of 60-CTU pictures, five rows in 4:2:0 and three in 4:2:2, so that every engine gathers at full
       width ranges written back by another, the last range included, and a fifth row gathers after the
       first row's chroma write-backs. No fault was found.
     - +test=wide in sign-off's bench, coverage, mutants and gate-level runs at the top and in the engine;
       bench-netlist on the linked netlists at 909 and 870 ps; all pass in the release 1.3 run (run records
       Full-width and 4:2:2 4x4 runs, Release 1.3)
   * - DR-20
     - The 870 ps revision serves a 4:2:2 profile, but no 4:2:2 CTU of 4x4 blocks had run, and coverage
       missed its left-column chroma mask.
     - medium
     - A 4:2:2 case with two CTUs of 4x4 blocks and CCLM blocks to their right that read their chroma
       column. No fault was found, and a copy of the RTL with the mask set as in 4:2:0 fails it.
     - +test=small422, as for DR-19, all passing in the release 1.3 run; coverage now reaches the mask
       (testbench README, section Coverage)
   * - DR-21
     - A failure of DR-19's or DR-20's runs after sign-off would be a design fault in a signed-off block,
       to be fixed as a functional ECO on the databases of both revisions.
     - high
     - Both runs pass on the RTL and on the netlists of both revisions of releases 1.2 and 1.3, so no
       functional ECO was made. A failing run would stay in and be listed with its cause.
     - bench-netlist in every ``make signoff`` at both clocks, and sign-off's gate-level runs of each
       configuration (release 1.3 run)
   * - DR-22
     - The ECO round's own timer read the top at +29.0 ps in func at 870 ps, where sign-off read +18.9 ps on
       ``chr2_ready``, so the round chose its margins on figures 10 ps optimistic.
     - high
     - Traced to three causes: the router's own extraction of the clock trunk, one reference register for
       both corners, and ``scan_en`` left free in func. The round now extracts as sign-off does, moves the
       port delays to each corner's own reference register and holds ``scan_en`` at 0. On the same start
       it reads every group's worst path within 0.1 ps of sign-off, but ``clk_reg`` setup, 5.1 ps
       pessimistic for a cause stated in the record.
     - top ECO round and sign-off of its database (run record ECO at 870 ps, section The round's timer
       against sign-off); in the release 1.3 run the engine's round reads within 0.2 ps of sign-off and
       the top's within 0.1 ps (run record Release 1.3, section ECO rounds)
   * - DR-23
     - With the register gates in place, each engine chain reaches flops behind 27 clock sources, and the
       floorplan check, which allows one source a partition chain (the top's storage gates aside), fails
       both chains.
     - high
     - The check follows a flop's clock through a kit clock gate whose test enable comes from scan_en to the
       gate's own source, so such flops count as the chain's clock. A gate whose test enable comes from
       anywhere else still fails it.
     - check-floorplan-pitaya_engine at placement (CI) and on the routed database (own checks), seen to fail
       on a routed engine with one gate's test enable moved to its enable
   * - DR-24
     - Without the load gates the engine's routed cells fill about 2 points less of its core, so the routed
       engine leaves the 54 +/- 1% band on the old outline (52.05% on the first trial).
     - medium
     - The outline is derived again from the gated engine's routed area (section Floorplan).
     - check-floorplan-pitaya_engine-routed in the own checks
   * - DR-25
     - The output buffer's entry gates are enabled by push, which depends on chr_ready through bypass, so one
       of the engine's tightest inputs now ends at four gate enables timed to the gates' early clock pins.
       The first text did not list it among the enables from ports.
     - medium
     - Listed with the other enables from ports. The enable drives four gates in place of 244 selects, and
       its path is timed by the layout and by sign-off.
     - sign-off's slack check of the engine and the top, in func, at both clocks
   * - DR-26
     - The wrapper fixes the gate at ICGx1, and neither synthesis nor the layout may size a kit clock gate,
       so a gate with 188 registers behind it may break the clock slew limit.
     - low
     - The tree builder buffers the branch below each gate, so the gate drives only the branch's first
       buffers.
     - sign-off's clocks and electrical checks of the engine
   * - DR-27
     - Five groups that meet the rule stayed on load gates (the pick plan, the model's averages, the
       predictor's model parameters and lane registers, the reference builder's block parameters, 313
       registers), and the text gave release 1.3's count for run C2's.
     - low
     - The five groups are gated as well (27 gates, 2,583 registers), and the text gives run C2's count.
     - the gate list in section Clock gating against the RTL

The runs +test=idle and +test=registers cover the idle limit and the register map, which no finding
concerns.
