Pitaya-IPR specification
========================

Pitaya-IPR is the cross-component linear model (CCLM) and intra reference line manager of the VVC decoder in
an 8K TV SoC. Four engines each serve one CTU row in wavefront order. For every block an engine builds the
luma reference array (with substitution and [1 2 1] filtering) and, where the block is coded with CCLM,
predicts its chroma from the down-sampled luma. The engines share a one-row line buffer that holds the bottom
luma and chroma rows of the CTU row above, reached through a bank-select and rotate crossbar in a partition of
its own. The top holds dispatch, the wavefront tracker, output merge and the registers. The block is built in
ASAP7 and closed at 1.10 GHz (909 ps), then raised to 1.15 GHz (870 ps) by timing ECO on the signed-off
databases.

What is seen at the ports and registers, including the exact reference array and CCLM arithmetic, is in the
interface specification. This document gives the structure, the clocking and the floorplan, and
derives the main sizes and margins.

Targets
-------

The limits stand in the sign-off limits files of each level (signoff/pitaya_top.limits.toml,
signoff/pitaya_engine.limits.toml and signoff/pitaya_linebuf.limits.toml). A target that sign-off does not
measure is checked by a script of our own, named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Target
     - Value
     - Held by
   * - Core clock
     - 909 ps (1.10 GHz) at SS, 0.63 V, 100 C, 5% OCV, hold also at FF. 870 ps (1.15 GHz) after the ECO
     - sign-off timing at every level, ECO configuration
   * - Register clock
     - clk divided by 2 in the block, synchronous to clk (1,818 ps)
     - sign-off timing (top)
   * - Scan shift
     - 100 MHz (10 ns in the shift and capture modes)
     - sign-off timing, scan shift simulation
   * - Uncertainty
     - setup 3% of the period (27.3 ps at 909 ps), hold 8 ps
     - sign-off timing
   * - Port delays, base and raised
     - cmd 455 and 435 ps, rec 364 and 348 ps, ref and chr 409 and 391 ps, AXI4-Lite half the clk_reg period
     - sign-off timing (top), flat timing script
   * - Reference throughput
     - 17 cycles for the 257 samples of a 64x64 block
     - bench goal (top)
   * - SLVT share
     - at most 35% of cells, 25% planned at 1.10 GHz
     - SLVT share script
   * - Idle power
     - standard-cell power idle at most 15% of full load
     - idle power script on the idle and workload runs
   * - Utilisation
     - engine 54%, line buffer 46%
     - floorplan check
   * - Channels
     - at most 12 um between partitions
     - floorplan check
   * - Routing layers
     - partitions to M6, top to M7
     - sign-off layout, floorplan check
   * - Static IR drop
     - 2% per rail, 1% in each partition and 1% in the top, with each fakeram_256x128 at 4 mW and each smaller
       macro at 2 mW (estimates)
     - sign-off power grid at each level, IR sum script
   * - Size
     - 135,638 placed cells at six lanes as measured in release 2.2 (estimate about 118,000), and 40 SRAMs
     - sign-off's placed cells at each level, summed in section Levels and units

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Level
     - Module
     - Instances
     - Macros and units
   * - top
     - pitaya_top
     - 1
     - u_dispatch, u_tracker, u_merge, u_regs, u_divider, u_cg_reg, u_cg_engine0 to u_cg_engine3, u_cg_linebuf,
       u_sync_rst, u_sync_reg_rst, u_strip, u_channel
   * - engine
     - pitaya_engine
     - u_engine0 to u_engine3
     - 4 fakeram7_128x64, 4 fakeregfile_64x64. u_ctrl, u_nbr, u_ref, u_ds, u_model, u_pred
   * - line buffer
     - pitaya_linebuf
     - u_linebuf
     - 8 fakeram_256x128 (u_bank0 to u_bank7), bank select, rotate, request pipeline

The engine is hardened once and placed four times. Each level has its own sign-off configuration named after
its module. The block holds 40 SRAMs, 32 in the engines and 8 in the line buffer.

The sizes are measured at six lanes and replace the planned ones. They are sign-off's figures from release
2.2 (run record Release 2.2), in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 20 20

   * - Level
     - Estimate
     - Logic cells (registers)
     - Placed cells, 909 ps
     - Placed cells, 870 ps
   * - engine, each of four
     - 22,000
     - 25,265 (5,494)
     - 29,015
     - 29,086
   * - line buffer
     - 20,000
     - 2,778 (450)
     - 3,853
     - 3,853
   * - top, own cells
     - 10,000
     - 10,758 (2,919)
     - 15,725
     - 16,045
   * - whole design
     - about 118,000
     - 114,596
     - 135,638
     - 136,242

The two counts are taken at different points of the flow.

- Logic cells (sign-off's ``logic_cells``) are the standard cells of the synthesised netlist, before scan
  and layout, with buffers and tie cells left out. The whole-design figure is sign-off's
  ``all_levels_cells`` at the top, which adds each partition's count once for each of its instances.
- Placed cells (sign-off's ``placed_cells``) are every standard cell of the routed database: logic and scan
  flops, the clock tree, hold and timing repair buffers, port buffers and tie cells. Taps, fill and decap
  cells are not counted. The whole-design figure is four engines, the line buffer and the top added up,
  and the SLVT share script prints the same total.

Neither count includes macros, and the top's figures leave out the cells inside its partitions. The layout
adds 3,750 cells to an engine, 1,075 to the line buffer and 4,282 to the top. The split by kind (hold,
timing repair, port buffers, clock tree) was last taken in release 2.0, where hold buffers made 1,455 of an
engine's 3,978 (run record Area recovery), and was not taken again. The ECO to 870 ps adds 71 cells to each
engine and 63 to the top, and the logic count, which is taken from the synthesised netlist, stays the
same.

The requirements estimated 22,000 cells for an engine, 20,000 for the line buffer and 10,000 for the top,
about 118,000 placed cells in all. The placed total is 13% above that estimate, after an area recovery
that took 19,953 cells off release 1.3's 153,592. The engine's logic is 1.12 times its estimate, mostly in
engine_ctrl, ref_builder and luma_downsample. The line buffer makes one
access a cycle through one bank select and one rotate, so it needs far less logic than estimated, and its
eight SRAMs set its size.

CCLM_LANES (even, 6 to 12, with the 4:2:0 rate held at 8 samples a cycle above 8 lanes) is the size parameter,
chosen after the first synthesis so that the placed total comes nearest 118,000. No logic is added or removed
to reach a size. In the lane trial (run record First synthesis) every accepted lane count overshoots. Global
placement at eight lanes gave 150,390 cells, and the estimates for the other counts ran from 145,614 at six
lanes to 158,037 at twelve. CCLM_LANES is therefore 6. These trial counts were taken after global placement,
before the clock tree and hold repair, so they are lower than routed counts of the same netlist.

Every SRAM sits behind a wrapper (pitaya_sram_128x64, pitaya_rf_64x64, pitaya_sram_256x128) with a simulation
model of our own, because the kit's models are empty or have other ports. Clock gates sit behind
pitaya_clock_gate (ICGx1_ASAP7_75t_R or larger) and synchronisers behind pitaya_sync.

Data flow
---------

The parser sends one command stream. Dispatch decodes it, stamps each CTU command with its picture's
configuration and queues it for the engine of its global row. An engine takes a CTU command, and for a CTU
below the first row of its picture gathers the above-right range of the row above from the line buffer before
its first block. For each block it then:

1. builds the reference array from its neighbour store and sends it on ref{n}, 16 samples a cycle,
2. takes the block's luma on rec{n}, writes the nearest rows and columns into the neighbour store and, for a
   CCLM block, down-samples it into the down-sampled luma banks,
3. derives the CCLM model from four neighbour pairs and predicts chroma on chr{n}, CCLM_LANES samples a cycle,
4. takes the block's reconstructed chroma on rec{n}.

When the last block of a CTU is done, the engine writes the CTU's bottom luma and chroma rows back to the line
buffer for the row below, unless its row is the last of the picture. The tracker lets an engine gather or
write back only when the rules of Write-back and wavefront allow it. Merge counts the completed blocks and
pictures for the registers.

Rates. The reference array of a 64x64 block is 257 samples, 17 beats. The down-sampler runs at the rec port's
16 luma samples a cycle, which gives 4 down-sampled positions (8 chroma samples) a cycle in 4:2:0 and 8 (16
samples) in 4:2:2. The six CCLM lanes work as three Cb and Cr pairs, each on one down-sampled sample, so they
bound the chroma rate at 6 samples a cycle (chr{n}_data is 60 bits) while a block is predicted, in both
formats. Above eight lanes the 4:2:0 rate stays at the down-sampler's 8 samples a cycle, short of
CCLM_LANES. Over a whole coding unit the rec port bounds the rate, because the unit's luma (256 beats at
64x64) and its reconstructed chroma (128 beats in 4:2:0) share that port, and the chroma is taken only after
the prediction. The testbench's workload run (4:2:0, 64x64 units, 56 of 64 with CCLM) on the six-lane RTL
measures 5.99 chroma samples a cycle from a block's first chr beat to its last, and 3.95 from its first ref
beat to its last rec beat, about 518 cycles for the 2,048 chroma samples of a unit.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Clock
     - Source
     - Period
     - Used by
   * - clk
     - port
     - 909 ps (870 after the ECO)
     - everything but the register file
   * - clk_reg
     - u_cg_reg beside u_divider, on clk, enabled by the divider toggle in alternate cycles
     - 1,818 ps
     - AXI4-Lite slave and register file

clk_reg is a generated clock on the gate's output (u_cg_reg/u_icg/GCLK). It shares every rising edge with clk
and is high for clk's high phase only, so paths between the two are synchronous and timed. The partition
clocks come from u_cg_engine0 to u_cg_engine3 and u_cg_linebuf. They stay clk in the SDC, and every partition
names its clock port clk.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk 909 ps, clk_reg 1,818 ps
   * - shift
     - 1
     - 1
     - clk 10 ns. test_mode drives every gate's test enable, so clk_reg equals clk and is not created.
   * - capture
     - 1
     - 0
     - as shift

Setup is closed at SS, hold at SS and FF and power at TT. Derates are 5% early and late, and 10% on the SRAMs,
which have only a typical view.

The constraints of the test modes time test_mode, and scan_en in shift, as inputs with their hold checks
instead of holding them at 1. The timer passes no clock through a clock gate whose test enable is held at 1,
so holding them would leave the flops behind every gate untimed in shift and capture.

rst_n resets the core domain and reg_rst_n the register domain. Each passes a two-stage pitaya_sync on clk
(u_sync_rst, u_sync_reg_rst) and then acts as a synchronous reset, because the kit's scan flops have no
asynchronous reset. The register domain's reset comes from a synchroniser on clk and is registered again on
clk_reg, so the AXI4-Lite handshake outputs change only at clk_reg edges. A 4-cycle minimum on the port gives
the domain two clk_reg edges in reset, the first to take the reset and the second to act on it.

* The synchronised core reset forces every partition gate open, so an engine that was gated off sees edges
  and is reset, and the gates start open after power-up. The west-strip copy of each engine's gate enable is
  held at 0 meanwhile, so rec{n}_ready stays low although the gate is open. The engine registers its reset,
  and beats taken before that register acted would otherwise be lost.
* cmd_ready is gated with the synchronised core reset after its register, and every rec{n}_ready with the
  output of the strip's own synchroniser (see Clock gating).
* The divider toggle is reset only when both synchronised resets are asserted, and it then holds the clk_reg
  gate open so that the register domain sees edges. Either reset alone leaves the divider running.
* A register reset leaves the core running. The core reads CONFIG only when cmd accepts a PICTURE command,
  and every CTU command carries the configuration of its own picture, so a register reset or a CONFIG write
  never changes a row in flight.

The behaviour of each reset alone and of both together is given in the interface specification, section
Resets.

Clock gating
------------

Intra engines idle through most inter pictures, so each partition has a clock gate at its clock root, enabled
from the tracker. Engine n's gate opens while dispatch holds a command for it, while rec{n}_valid is high (the
level, not the rise, taken from a register beside the port), while the engine is busy, while the core is in
reset or while CONTROL.gate_override is set. It closes after 8 consecutive cycles with none of these. Busy
covers a queued command or rec beat, a block in progress, a write-back word pending or staged, a loaded
request register, a gather in flight or wanted, and an output beat or CCLM unit still busy. A gate therefore
cannot close in the middle of the 22 to 24 write-back words that follow a row's last CTU. The line buffer's
gate is open while any engine's is open.

rec{n}_valid enters the gate terms through a register in the west strip, so a stopped gate opens one cycle
after rec{n}_valid rises. Taken straight from the port, the level had to cross the die to the tracker in the
part of the cycle left by the port budget.

rec{n}_ready at the port is the engine's ready ANDed with a copy of the gate enable, a register in the strip
beside the port. The tracker's enable would otherwise travel about 420 um from the north-east to the west
edge. The copy is loaded with the strip's registered rec{n}_valid ORed with gate_held, a tracker register that
is high while the engine's idle count is below 7. This is the gate's next-state term without its activity part
(a queued command, busy or gate_override). We do not load the copy from the gate's own term, because synthesis
then shares that term at the tracker and sends rec{n}_valid across the die and back. As built the copy

* is never high while its gate is closed, so no beat is taken while the clock is stopped,
* equals the gate enable while rec{n}_valid or the idle count keeps the gate open,
* lags the gate by one cycle when activity alone wakes an idle engine.

The strip also has its own synchroniser for rst_n, which gates rec{n}_ready, because the core's synchroniser
(which gates cmd_ready) sits by the north pins, too far from rec0_ready. The two may assert or release one
edge apart. Either order is safe, because the engines register their reset and the enable copies are reset
by the core's synchroniser.

Gate enables are registered in the tracker and timed to the gates' clock pins, which lie ahead of the top's
registers by the partition's insertion delay.

The top has two more gates for its own storage, whose clock pins would otherwise draw most of the idle power
(the routed top drew 21.1% of full load at idle without them, with 1,408 flops in the dispatch queues and 783
in the channel on the free clock).

* u_dispatch.u_cg_queue clocks the 32 queue entries. It is enabled by main_valid, the valid flag of dispatch's
  main register, because an entry is written only in a cycle in which that register holds a command.
* The channel's request register and each engine's response register have a gate of their own in
  u_channel (u_cg_request and responses[n].u_cg_response), all on the line buffer's enable. A request comes
  only from a busy engine and a response only to one, and the line buffer's gate is open while any engine's
  is. An RTL assertion (channel_clocked_while_active) holds the enable high in every cycle in which the
  channel holds or receives a request or a response. With one gate for the whole channel, the gated clock
  net drew the four engines' response registers towards each other in global placement, and the top no
  longer routed.

In the test modes test_mode holds both open, as it does the partitions' gates.

Register gates in the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's flops have no enable, so a register that keeps its value in some cycles is a flop behind a load
gate (an AO32 that holds it while its enable is low). In run C2's engine 2,807 of the 5,301 registers had
one, 2,553 of them in groups of 16 or more under a single enable (run record Area recovery). Where a group of
at least 40 data registers has no reset and loads one value under one enable, the engine clocks the group
through a gate of its own from pitaya_clock_gate, enabled by that same term, and the load gates go. A gated
group loads in exactly the cycles in which it loaded before and holds in the others. No storage, queue
depth, pipeline depth or interface changes. Registers with a reset, counters, state, and registers that
choose between several values keep the free clock. Among the last are the heads of the two-entry command and
rec queues, the reference queue (which shifts on a pop), the model's minimum and maximum groups and the
predictor's output register.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Unit
     - Gate (u_cg_*)
     - Registers
     - Enable
   * - u_ctrl
     - command_next
     - 64
     - a command taken at the port (cmd_valid and cmd_ready)
   * - u_ctrl
     - rec_next
     - 161
     - a rec beat taken at the port (rec_valid and rec_ready)
   * - u_ctrl
     - corner_next, corner_row
     - 40, 40
     - a corner capture read returning, by its tag
   * - u_ctrl
     - plan
     - 68
     - the reference reads of a block issued: the pick plan
   * - u_ctrl
     - first_kept, second_kept
     - 70, 120
     - the first or second read of a pick's fetch returning
   * - u_ctrl
     - pick
     - 112
     - the third read of a fetch returning: the pick to the model
   * - u_ctrl
     - wb_stage
     - 138
     - a write-back read returning
   * - u_ctrl
     - tail_luma, tail_chroma
     - 80, 80
     - a write-back read of luma or of chroma returning
   * - u_ctrl
     - lb_request
     - 135
     - slot (the request register's word, offset and data load at every slot edge)
   * - pitaya_engine
     - response
     - 160
     - lb_rsp_valid, a response arriving from the channel
   * - u_nbr
     - request
     - 188
     - request_valid, a store request from the arbiter
   * - u_ref
     - block
     - 43
     - start, a block's parameters
   * - u_ref
     - held
     - 172
     - emit_valid, a beat of the reference array
   * - u_ref
     - left_short
     - 80
     - a left read returning for a 4x4 block
   * - u_ds
     - beat
     - 200
     - a luma beat accepted, or a segment of row -1 entering the partial sums
   * - u_ds
     - chunk
     - 160
     - a read of column -1 or row -1 returning from the neighbour store
   * - u_ds
     - samples
     - 94
     - a filtered beat that produces samples
   * - u_model
     - held
     - 112
     - a pick taken
   * - u_model
     - averages
     - 60
     - the step that averages the two groups
   * - u_pred
     - model
     - 48
     - the model's parameters taken
   * - u_pred
     - lanes
     - 94
     - stage1_valid, a beat entering the lanes
   * - u_pred
     - g_entry[0] to g_entry[3] .u_cg_entry
     - 4 x 61
     - a push into that output buffer entry

That is 28 gates for 2,763 registers. Groups under 40 registers keep their load gates, since a gate and its
branch of the tree cost about as much as the load gates of a small group.

* **Test enable.** The gates' test enable is the engine's scan_en, since the engine has no test_mode port.
  In shift every register gate is open, so the chains shift through the gated registers (section Scan). In
  capture the gates follow their enables, which come from registers on the chains and from ports, and
  sign-off times capture with scan_en at 0.
* **Reset.** No gated register has a reset, so none needs a clock edge in reset. Each gate's enable is the
  term that selected its load gates, so in reset, as at any other time, a group loads in the same cycles as
  before.
* **Enable timing.** An enable drives one gate instead of up to 188 load-gate selects, and is timed to the
  gate's clock pin, which lies ahead of its registers by the branch below the gate. Five enables come from
  ports: cmd_valid, rec_valid, slot and lb_rsp_valid, and chr_ready through the output buffer's push. Their
  paths are timed by the layout and by sign-off against the port budgets of section Timing across
  boundaries, and the run record gives the slack.
* **Power.** A gated group's clock pins do not toggle in the cycles in which it holds.

Line buffer and gather
----------------------

Eight fakeram_256x128 hold one luma row and one interleaved chroma row of 7,680 samples each, at 12 samples a
word (120 of 128 bits). Luma is words 0 to 639 and chroma words 640 to 1,279. Word w lives in bank w mod 8 at
row w div 8. A 16-sample window at any offset touches at most three consecutive words, so three different
banks, and a read returns it in one access.

The line buffer makes one access a cycle, a window read or a whole-word write. The cycle's owner is given by
the top's free-running 2-bit slot counter, so requests never contend. An engine loads its request register
only in its own slot phase, taken from a registered copy of the counter, so request and launch are the same
edge and no request waits for its slot.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Where
     - Registered
   * - 0
     - engine
     - request, in the engine's slot
   * - 1
     - top channel
     - request with its owner
   * - 2
     - line buffer
     - bank addresses, captured by the SRAMs (the request inputs are not registered in the line buffer)
   * - 3
     - line buffer
     - three words after bank select
   * - 4
     - line buffer
     - 16-sample window after the rotate
   * - 5
     - top channel
     - response, beside the target engine
   * - 6
     - engine
     - response

Gather latency. A read returns six cycles after its request, one cycle within the seven that the wavefront
allows. Without the slot phase a request raised one cycle past the engine's slot would wait three cycles more,
nine in all.

Bank-select stage. The SRAM's clock-to-output in the fakeram_256x128 Liberty view is 218 ps for every input
slew and load. The library has only a typical corner (0.7 V, 25 C), so sign-off derates the macro by 10% to
240 ps. From edge 2 to edge 3 this leaves 909 - 27 - 240 = 642 ps at 1.10 GHz, and 870 - 26 - 240 = 604 ps at
1.15 GHz, for the route from the macro pins, the 8-to-1 select of each of the three words and the register's
setup. The address inputs have 50 ps of setup (55 ps derated) at edge 2. These figures rest on the abstract,
typical-only SRAM model and are estimates.

Load. A CTU needs 16 window reads (its above-right range, 8 luma and 8 chroma windows) and 22 to 24 word writes
(11 or 12 luma and chroma words). At one slot in four that is about 160 of the engine's cycles, against at
least 1,536 cycles for the CTU's rec beats, so the slots are about 10% used.

Write-back and wavefront
------------------------

The engine of global row g writes back the bottom luma and chroma rows of CTU c (128 samples each) as soon as
CTU c is complete. It already holds the rest of row g-1 that it needs, the above-right range and the corner
sample, in its neighbour store.

128 is not a multiple of 12, so the end words of each CTU's range are shared with its neighbours (128c mod 12
is 0, 8 or 4). Luma word 21, for example, holds samples 252 to 263, four of CTU 1's range and eight of CTU 2's.
The engine keeps the last luma and chroma word of its previous write-back in a tail register and merges the
first word of the next range from it.

The last word of a range is merged with the row g-1 samples of the next range, which the engine gathered as
its above-right. Those samples have no reader left. Row g gathered them before, and row g+1 reads that part of
the word only after row g has written back range c+1 over it. The ordering models confirm that the merge has
no observable effect, and it is kept as built. A first row of a picture has gathered nothing, so it writes
undefined samples there.

Rules, all in global rows:

* The last row of a picture does not write back.
* Row g gathers range k only when row g-1 has written back range k (and so ranges 0 to k), or has finished its
  row.
* Row g writes back CTU c only when row g-1 has gathered range c+1, or has finished its gathers. Inside a
  picture the gather rule already ensures this. At a picture boundary it keeps row 0 of the next picture from
  destroying samples that the previous picture's last row has not gathered, and keeps the previous picture's
  second-last row from overwriting row 0's samples in the shared word.
* A first row gathers nothing, so in the rule above it stands for the nearest earlier row that gathers. After
  one or more pictures one CTU row high, row 0 of the next picture waits for the last row before them. The
  tracker passes the count on from its own registers, so the engine of a one-row picture may stop its clock.
* Row g+4 starts only after every command of row g, so no engine holds two rows.
* Global rows wrap at 2^16, and the rules hold across the wrap. Only rows 0 to 3 after a core reset have no
  rows before them. Rows 0 to 3 after a wrap wait for rows 65,532 to 65,535 like any other rows. The tracker
  keeps a bit for each engine that is set once the engine has held a row of 4 or more, and cleared by the
  core reset, because an engine reaches a wrapped row only after its own row before the wrap.

The engines keep three more rules, which the ordering models show to be needed:

* trk_row changes only after the last write-back word of the current row has been issued (for a last row,
  when the row is finished). An engine takes the CTU command that starts its next row only when every
  write-back word of its current row has been issued and no gather is in flight.
* trk_written and trk_gathered rise no earlier than the launch of the last word or window of a range. A range
  counts as written when the request for its last word is loaded, and as gathered when the response to its
  last window is stored. The counts only rise.
* 127 marks a row that has done all of its gathers or write-backs, and it passes every comparison, the
  write-back of the last column (c+2 = W+1) included.

The tracker keeps each engine's row as a 16-bit count that runs on across pictures, with its gathered and
written-back ranges, so a finished row is never mistaken for one that has not started. Its conventions are in
the interface specification, section Partition interfaces.

Engine
------

Units, hardest first:

1. cclm_model (u_model) derives alpha, beta and the shift k for Cb and Cr from four neighbour pairs by the
   standard's min/max rule and its 16-entry division table. It runs once a chroma block, and its parameters
   are valid 13 cycles after the fourth pair. alpha lies in -15 to 15, k in 0 to 13 and beta in -7,672 to
   8,696, which sets the widths of the predictor's operands.
2. cclm_predict (u_pred) has CCLM_LANES lanes in Cb and Cr pairs, each clip(((luma * alpha) >> k) + beta)
   with its own component's model, pipelined for 909 ps. A pair reads one down-sampled sample, so the banks
   supply CCLM_LANES/2 samples a cycle.
3. luma_downsample (u_ds) filters the block's luma for 4:2:0 (six taps, or five for collocated chroma) and for
   4:2:2 (three taps, horizontal) at the rec port's rate, and owns the down-sampled luma banks. It reads
   column -1 of the block from the neighbour store 16 rows at a time, and for five taps row -1 before the
   block's luma. Each read of row -1 passes the filter as an odd row without output, so its samples wait in
   the partial sums as the upper taps of row 0.
4. ref_builder (u_ref) assembles the 4S+1 samples, substitutes unavailable ones, filters where asked and
   streams 16 samples a cycle.
5. nbr_store (u_nbr) keeps the four nearest reconstructed rows and columns and the gathered above rows, and
   reads and writes them as 16-sample windows.
6. engine_ctrl (u_ctrl) decodes commands, sequences blocks, arbitrates the neighbour store, keeps the corner
   and tail registers, and issues gathers and write-backs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 52

   * - Memory
     - Macro
     - Count
     - Organisation
   * - neighbour store
     - fakeram7_128x64
     - 4
     - 512 words of four samples (40 of 64 bits), 16 lines of 32 word positions, a 16-sample window in one
       access of the four banks
   * - down-sampled luma
     - fakeregfile_64x64
     - 4
     - 256 words of six samples (1,536 samples), write port with bit mask for the down-sampler, read port for
       the predictor
   * - line buffer
     - fakeram_256x128
     - 8
     - 1,280 words of twelve samples, in the line buffer partition

Down-sampled sample n of a block (n = yc*wc + xc) is in word n div 6, lane n mod 6, and word w is in bank w mod
4 at row (w div 4) mod 64. The banks are used as a ring. The down-sampler writes word w only after the
predictor has passed word w - 256, so a block of up to 1,024 samples never waits. A 4:2:2 chroma block of
32x64 (2,048 samples) streams through the ring, and the down-sampler's rec{n}_ready then waits on the
predictor, and so on chr{n}_ready.

Neighbour store. A word holds four samples in bits 39:0, and bits 63:40 are written as 0. Every window the
engine reads or writes starts at a multiple of four samples (block positions and sizes, gathered ranges at
multiples of 128 and line-buffer words at multiples of 12), so every access is whole words, with no rotate
and no merge, and fakeram7_128x64 needs no write mask. The store holds 2,048 samples, which is enough because
gathered ranges are kept two deep and the corners that later blocks need are kept in registers.

Position p of line L sits in bank (p + offset(L)) mod 4 at address 8L + p div 4. offset(L) is L mod 4 for
lines 0 to 7, so that one position of four lines is one read, and 3 for lines 8 to 15, so that a window can
run on from one line into the next.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Lines
     - Content
     - Position of a sample
   * - 0 to 3
     - luma top lines: the last four rows written in each column of the CTU, row y in line y mod 4
     - x div 4
   * - 4 to 7
     - luma left lines: column x in line 4 + x mod 4, rows 0 to 127 of the CTU
     - y div 4
   * - 8, 9
     - gathered luma ranges, range k in line 8 + k mod 2
     - index in the range div 4
   * - 10
     - not used
     -
   * - 11
     - chroma top line: the last chroma row written in each column, Cb at 2xc and Cr at 2xc+1
     - interleaved index div 4
   * - 12, 13
     - chroma left column: Cb and Cr of the last chroma column of each block, chroma rows 2j and 2j+1 in one
       word, rows 0 to 63 over the two lines
     - yc div 2
   * - 14, 15
     - gathered chroma ranges, range k in line 14 + k mod 2
     - interleaved index div 4

The store makes one access a cycle: a row window of four positions (the part from position 32 on taken from a
second line), the same window reversed for the left column of the reference array, which runs bottom-up, or
a diagonal of one position in four lines. Writes carry an enable for each word. A read returns three cycles
after its grant. Requests are granted in this order: the write of a gathered response (which cannot wait),
reference reads, corner captures and CCLM reads, write-back source reads, and reconstruction writes (the
rec port can be held off).

* The above row of a block in the CTU's first block row is gathered range c running on into range c+1, so
  the above-right of the last block column is one window read. Other blocks read top line 3 - d.
* The left column is line 7 - d, read bottom-up. At x = 0 it still holds the previous CTU's column 127 - d at
  every row not yet written.
* Corners are captured into registers before a block's reconstruction overwrites them: the four samples
  (x + S - 1 - d, y - 1 - d) for the next block of the row and, at x = 0, the four samples
  (127 - d, y + S - 1 - d) for the first block of the next block row. In the first block row the corner is
  above[S-1] of the previous first-row block, which the reference builder reports.
* The write-back reads top line 3 (row 127) and the chroma top line, running on into gathered range c+1, and
  the tail registers supply the leading samples of a first word shared with the previous range.

The store relies on these orders, which engine_ctrl keeps:

* A block's luma is taken only after its reference reads, corner captures and CCLM reads have been granted,
  because its own writes overwrite those samples.
* Range k is gathered into slot k mod 2 when pred_written allows it and k <= c+1, or k = c+2 once the first
  block row of CTU c is finished and the write-back source reads of CTU c-1 are issued. The first block of
  CTU c waits until ranges up to min(c+1, W-1) are stored.
* In the first block row of CTU c+1, a block's luma and chroma writes wait until the write-back of CTU c has
  read the samples up to x + S - 1.
* No gather is launched while a reference array is read, and a reference stream starts only with no gather
  in flight, so a 64x64 block streams its 17 beats back to back.

The engine holds no more than the reference array and CCLM need. Above a CTU it has only the line-buffer row,
columns 128c-1 to 128c+255. Inside the CTU row it has luma from four columns left and four rows above a block
up to the CTU's right edge, and chroma from one row above and one column left of the chroma block. The
reference model treats a read outside this as an error, and the generated cases never make one.

Top
---

Dispatch decodes cmd_data and routes each CTU command and its BLOCK commands to the engine of its global row.
The global row is the picture's row base plus r. The row base advances by the previous picture's height at
each PICTURE command, so engine choice runs on across pictures and the last row of one picture and the first
of the next sit on consecutive engines. A PICTURE command takes CONFIG in the cycle in which cmd accepts it,
because the host may write CONFIG again while the command waits behind a stalled one. Every command takes a
copy of CONFIG into the input stage, which keeps the opcode decode off the data path from the port, and only a
PICTURE command uses it. At decode dispatch loads the copy into its shadow configuration, and it stamps the
shadow into every CTU command as it routes it.

Dispatch takes commands into a two-entry input stage and holds a FIFO of 8 commands for each engine. A queue
entry is 44 bits (a BLOCK flag, the 26-bit stamp and command bits [16:0]), and the engine command is rebuilt
from it. Each engine reads its oldest entry straight from the queue storage, selected by a registered read
pointer, so the decode and its row adder stay out of the path to the engine. A command for a full FIFO waits
in the input stage, and cmd_ready falls only when a second command waits behind it, 10 commands after the
engine stops taking commands. An engine held at its outputs takes up to 3 commands beyond its running block
into its own queue first.

Depth 8 covers the cycles that a command spends between the port and a waking engine (cmd_ready and the gate
enable are registered, and the clock gate adds its latch) and holds a whole CTU of 64x64 blocks (one CTU and
four BLOCK commands) with room for the start of the next. No practical depth holds a CTU of small blocks
(1,025 commands for 4x4), so a deeper FIFO would not stop a busy engine from holding back the stream, and 16
entries would add 1,408 flops to the top's 2,895 registers.

The tracker keeps each engine's row, gathered ranges and written-back ranges, gives each engine its
predecessor's counts, runs the slot counter and drives the partition clock gates. Its 16-bit wrap-around row
compare takes most of a cycle, so the compare results are registered with the counts delayed beside them,
and pred_* leave through the count select alone. pred_* therefore still lag trk_* by two edges.

Merge counts blocks for each engine and picture and reports picture completion and errors. The engines'
blk_done and pic_done pulses cross up to the die's height, so merge registers them on arrival and sums the
four picture pulses in a register of its own before the counter. The register file is an AXI4-Lite slave on
clk_reg (see the interface specification, section Registers).

Floorplan
---------

The outline is a tall rectangle of 1.4:1. The engines are strung down the west edge, facing the decoder's
reconstruction, with engine 0 at the south. The line buffer fills the south of the east column and the top
logic its north, next to the command and AXI4-Lite ports on the north edge. A channel of the top runs between
the columns at full height and carries the request and response buses.

::

        north: cmd, s_axil, clocks, resets, test
      +--+--------------+--+-----------+
      |  |   engine 3   |  | top logic |
      |w +--------------+ c+-----------+
      |e |   engine 2   | h|           |
      |s +--------------+ a|   line    |
      |t |   engine 1   | n|  buffer   |
      |  +--------------+ n|           |
      |  |   engine 0   | e|           |
      +--+--------------+-l+-----------+

Sizes. Utilisation counts cells, taps and macros over the core, fill aside, and is held within 1 point of the
target on the routed database: 54% in the engine, 46% in the line buffer. The floorplan is derived from
routed areas. Release 1.3's outline came from the routed databases at six lanes of 2866c94 (run record Closure
at the outline: engine 161.676 x 85.86 um, line buffer 91.80 x 293.22 um, top 273.564 x 382.59 um). After the
area recovery it is derived again, the line buffer from the routed database of trial T8 and the engine from
that of trial G2, which has the engine's register gates (run record Area recovery). Both trials ran with the
working tree's settings on the outline before. A partition's core keeps 1.08 um (four rows) from
its die edge for the pins. Die widths are whole sites (0.054 um) and heights whole rows (0.27 um).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - engine
     - line buffer
     - top
   * - routed area, trials G2 and T8
     - 6,763.6 um2
     - 11,905.4 um2
     -
   * - of which macros
     - 2,380.9 um2
     - 11,235.8 um2
     -
   * - utilisation target
     - 54%
     - 46%
     -
   * - core needed
     - 12,525 um2
     - 25,881 um2
     -
   * - core chosen
     - 153.684 x 81.81 um (12,572.9 um2)
     - 89.64 x 288.90 um (25,897.0 um2)
     - 267.192 x 374.49 um
   * - die
     - 155.844 x 83.97 um
     - 91.80 x 291.06 um
     - 267.732 x 375.03 um (100,408 um2)
   * - routed on this floorplan, run C3
     - 53.94%
     - 45.95%
     -

The top's outline goal is 105,000 um2. The line buffer keeps its width, which the outline fixes, and gives up
2.16 um of height. The engine's shape is chosen so that the outline stays at 1.4:1 (below).

Outline. From west to east the top holds a 0.54 um core margin, the 5 um port strip, a 1 um halo, an engine,
the 12 um channel, the line buffer, a 1 um halo and the 0.54 um core margin. The engine column holds four
engines and three 12 um channels with a halo at each end. So

* width = engine width + 111.888 um,
* height = 4 x engine height + 39.15 um,

and a 1.4:1 outline asks for an engine die of height = 0.35 x width + 29.37 um. The height comes in whole
rows, so the width that needs 311 rows and gives the outline nearest 1.4:1 with a core of at least
12,525 um2 is taken. That gives an engine of 155.844 x 83.97 um (2,886 sites by 311 rows) and an outline of
267.732 x 375.03 um (4,958 sites by 1,389 rows, 1.401:1), 100,408 um2 against release 1.3's 104,663 um2.
The line buffer takes 291.06 um of the east column from the south, which leaves 91.8 x 81.9 um north of it
for dispatch, the tracker, merge and the registers. That region is what the aspect ratio and the engine column leave, not what
it holds: the top's own cells take about 2,150 um2 and also use the channel and the strip, and a lower
outline would leave the 1.4:1 rectangle. Partitions with M4 pins are placed on the 0.048 um tracks, so the
engines are spaced by a whole number of tracks, rounded down: the channels between engines come out at
11.982 um and the one between the columns at 12 um.

Macros. Every SRAM has its pins on its left edge on M4, so the macros stand in back-to-back pairs: the west
one mirrored (MY) with its pins facing east, the east one in R0 facing west, and a spine of logic between
them. No macro is turned a quarter.

* Engine: the four fakeram7_128x64 of the neighbour store line the north edge in two pairs with 10 um spines,
  from 16 um east of the west edge, where the reconstruction port and the reference builder use them. The
  four fakeregfile_64x64 of the down-sampler line the south edge in the same way. The east half is left to
  engine_ctrl and the gather interface, beside the east pins.
* Line buffer: eight 84 um banks do not fit one column of 286 um, so they stand in two rows of four, flush
  with the south and north edges of the core, each row as two pairs with 10 um spines. The 112 um band
  between the rows holds the decode, bank select and rotate beside the west pins.
* Rows are cut 2 um around every SRAM and 1 um around every partition at the top, and the macro placement
  halo is the same. A wider halo put blockages over the spines, the strip and the channel.

Top placement. The partitions block M1 to M6, so every north-south wire of the top runs in the channel or on
M7, and the placer's own choices overflowed the channel beside the engines' pin bands. During global
placement the top therefore holds these groups in place and frees them for legalisation:

* each engine's dispatch queue in the rows between the engines, above its engine,
* the channel's request register beside the line buffer's request pins,
* each bit of each engine's response register level with the engine pin that it drives, just outside the
  2.5 um strip kept free of cells along each pin band, with the group's clock gate in its middle,
* the strip registers at the west ends of the channels next to their rec ports.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pins
     - west edge
     - east edge
     - north edge
   * - engine
     - rec_*, ref_*, chr_*, each stream grouped and in order
     - cmd_*, lb_req_*, lb_rsp_*, trk_*, pred_*, busy, blk_done, pic_done, slot, clk, rst_n, scan_*
     -
   * - line buffer
     - every port, in the band between the bank rows
     -
     -
   * - top
     - rec{n}_*, ref{n}_*, chr{n}_* beside engine n
     -
     - cmd_*, s_axil_*, clk, rst_n, reg_rst_n, test_mode, scan_*

Signal pins are on M4 on the west and east edges and on M5 on the north edge. Partitions route to M6 and the
top to M7. No channel between partitions is wider than 12 um, and the floorplan check holds every level to
these rules.

Timing across boundaries
------------------------

Every partition port is registered inside its partition (the line buffer's request inputs go to the SRAM
pins, which register them), and every top-level path crosses at most one partition edge.

For a die port the top keeps 40 ps for the port buffer and the strip wire, and the engine gets the rest. A
path between the top's registers and a partition's is split by the share that each side's logic needs. Every
figure is an external delay in the partition's SDC, counted from the partition's own mean register arrival,
and is rounded up to the next ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition ports
     - Top's share
     - 909 ps
     - 870 ps
   * - engine rec (die rec{n} at 40%)
     - 40% + 40 ps
     - 404 ps
     - 388 ps
   * - engine ref, chr (die ref{n}, chr{n} at 45%)
     - 45% + 40 ps
     - 450 ps
     - 432 ps
   * - engine cmd, slot, lb_*, trk_*, pred_*, busy, blk_done, pic_done
     - 70%
     - 637 ps
     - 609 ps
   * - line buffer req_* (top channel register to SRAM pins)
     - 25%
     - 228 ps
     - 218 ps
   * - line buffer rsp_* (to the channel register beside each engine)
     - 75%
     - 682 ps
     - 653 ps
   * - rst_n of every partition
     - 50%
     - 455 ps
     - 435 ps

The top's side of the engine ports carries the longest wires of the top. Dispatch and the tracker sit in the
north-east, about 300 um of buffered wire (150 to 190 ps at SS) from engine 0's east pins, and the channel adds
its owner select. The engine's ends are short because its east pins face the channel and its input and output
registers sit beside them, so it keeps 30% of the period. The line buffer keeps 75% on its request inputs,
which pass the bank decode and fan out to the eight banks before the SRAM address setup (55 ps derated). Its
responses travel up to about 200 um north to the channel register beside engine 3, so the top takes 75% of
that path. The synchronised core reset crosses the top to five partitions and then fans out through each
partition's buffer tree, so each side of it gets half the period. Scan ports get half the mode's period in
each partition.

The split holds only if the engines' registers and the top's are clocked together. The top's tree therefore
reaches each partition's clock pin earlier than its own registers by the partition's insertion delay, taken
from the partition's timing views. Port budgets count from the mean clock arrival at the port registers, so
the insertion itself is not part of them.

The clock port is on the north edge and the root at the channel's mid-height, so the branch to engine 0
runs about 340 um from the port. The first plan aimed at 250 ps of insertion at SS, top and partition
together, which would leave the engine's own tree under 50 ps. The insertion follows from the parts of the
longest branch instead, at SS on the extracted wires of the closure at the outline:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Delay
     - Arrival
   * - port and port buffer (BUFx16f)
     - 29 ps
     - 29 ps
   * - two trunk stages of about 95 um on M7 (BUFx16f)
     - 99 ps
     - 129 ps
   * - branch buffer and a repeater halfway to the far engines (BUFx12f, BUFx16f)
     - 56 ps
     - 185 ps
   * - wire to the partition's clock gate, and the gate (ICGx4)
     - 70 ps
     - 255 ps
   * - the engine's own tree, to its mean register arrival
     - 172 ps
     - 427 ps

So no engine register is clocked before about 430 ps, and every other branch is delayed to the latest one.
We aim at 480 ps at SS, which leaves room for the top's own register tree, whose figure on placement
estimates runs up to 20 ps short of the extracted one. The insertion costs only the 5% derate on the part of
a port path that two registers do not share.
In release 2.2 sign-off reads the engine's own clock latency as 163.6 ps at SS and the top's insertion
(clk_reg) as 445.5 ps.

Inputs have a minimum delay of 0, so hold at FF on the port paths is met by delay cells in the west strip,
which keeps room for them.

The engine's ready inputs (ref_ready, chr_ready) fan out to the enables of the prediction pipeline. Their
budget gives the top 45% of the period and 40 ps of strip, but the top's side of these paths spends about
80 ps (the port buffer, and a hold buffer that the fast corner asks for), and the engines' registers are
clocked up to 16 ps before the top's reference register at SS. The engine met its budget on these paths with
73 ps to spare while the top read +15.6 ps on them (run record Area recovery), so the engine's own repair
aims at 45% and 120 ps outside on the ready inputs (``flow/scripts/partition_aims.tcl``). The constraints,
the timing views and sign-off keep the budget as it is.

Each partition's SRAMs get a clock tree of their own from beside the clock port, ahead of the register tree.
The SRAMs need 50 ps of hold on every input, and the port budgets count from the mean register arrival, so
where the SRAM tree reaches its pins after the registers, every path into an SRAM needs that offset again as
hold delay, on each bit and each bank. The register tree therefore gets buffers ahead of its root until the
registers' mean arrival at FF is within 8 ps of the SRAMs' (``flow/scripts/post_cts.tcl``). In the line
buffer that takes two or three buffers, and its hold buffers fell from 1,260 to about 460; the engine's SRAMs
are reached before its registers, and it gets none. Flat timing across the hierarchy is checked by our own script, because sign-off times
the top with the partitions' Liberty views and does not check that the levels' budgets match.

Power
-----

Each partition has its own grid with its supply pins on M6, and the top's M7 straps come down onto them.

.. list-table::
   :header-rows: 1
   :widths: 16 24 40 20

   * - Level
     - Rails
     - Straps
     - Supply pins
   * - partitions
     - M1, M2
     - M5 0.12 um and M6 0.288 um, both at a 5.4 um pitch
     - M6
   * - top
     - M1, M2 in its own rows
     - M5 and M6 as the partitions in its own area, M7 0.544 um at 10.8 um over the whole die
     - M7

The SRAMs' M4 supply stripes are joined to the M5 straps by a macro grid, and at the top a macro grid over
each partition joins the M7 straps to the partition's M6 pins. The M6 to M7 vias are placed at a cut pitch of
0.078 um (cuts 46 nm apart against the rule's 45 nm), because the stock pitch put them 34 nm apart.

The static IR-drop limit of 2% per rail is shared as 1% in each partition and 1% in the top, because the drops
add. The SRAM power for this is 4 mW for each fakeram_256x128 and 2 mW for each smaller macro (estimates),
32 mW in the line buffer and 16 mW in each engine.

Idle standard-cell power must be at most 15% of full load. It is measured on the testbench's idle and workload
runs, and the partition clock gates are there to meet it.

SLVT is at most 35% of cells. We plan for 25% at 1.10 GHz. An ECO round touches at most 3% of a partition's
instances, so even if every touched cell became SLVT the share would stay at or below 28%, and the rest of the
margin covers the cells that repair adds.

Scan
----

There are twelve chains, two in each engine, two in the line buffer and two in the top, one of the top's
flops on clk and one of those behind u_cg_reg. Each partition chain lies behind its partition's clock gate.
An engine chain also takes the flops behind the engine's register gates, which scan_en holds open in shift
and the tree builder balances with the free registers. The top's clk chain also takes the flops behind
u_cg_queue and the channel's gates, which test_mode holds open in the test modes and the top's clock offsets
clock together with its free registers. No chain therefore needs a lockup latch, and the layout repairs hold
on the shift paths as on any other.

The top wires the partition chains to scan_in and scan_out, and every scan_out is ANDed with test_mode. The
last flop of a chain is often one that no reset clears, and without the gate scan_out would stay unknown after
reset in func mode. The partition chains are gated in the RTL, the top's own at stitching.

After the floorplan every flop but the reset synchronisers becomes SDFHx1, x2 or x3 of the same threshold.
After the first global placement the chains are stitched in nearest-neighbour order, the two of a partition
as the two halves of one path from the edge of its scan pins. The top's are stitched after its main global
placement, once the groups that it holds in place have their places, and each top scan output gets a port
buffer. SDFH has only QN, so every stage inverts, and
the scan shift simulation expects that.

ECO to 1.15 GHz
---------------

The raise serves a 4:2:2 broadcast profile, and both revisions ship. It is made in timing ECO rounds on the
signed-off databases with sizing, Vt swaps, buffers and cell moves. RTL, flops, floorplan, pins, macros and
clock gates stay as they are, and clock buffers may be resized but the tree is not rebuilt. Each round touches
at most 3% of any partition's instances and stays equivalent to the frozen RTL.

* Periods and port delays are SDC variables, the port delays as shares of the period, so the ECO uses the same
  SDC at 870 ps. The engine's boundary figures are the die port's share plus the top's 40 ps.
* A register-to-register path loses 39 ps of period and gains 1.2 ps of uncertainty, so a path with less than
  about 38 ps of setup slack at 909 ps fails at 870 ps. Base closure keeps setup slack, SLVT share and
  utilisation in reserve for that.
* The SLVT cap and the idle limit hold at the new clock.

The ECO runs on each level's signed-off database and leaves that database as it is. A round
(``eco/timing_round.tcl``) reads the database with the constraints at 870 ps and its extracted wires, repairs
setup by cell sizing and threshold swaps with a 15 ps margin (25 ps in the engine), then hold by buffers
with a 5 ps margin, legalises the changed cells while every other cell is locked, routes again only the nets
whose pins changed or moved, and fills. The flow's own final
report and GDS stages then make the ECO database. The partitions go first, and the top's round reads their
ECO databases through new timing views. Each level has an ECO sign-off configuration, generated from its
signed-off one, with a frozen start at the signed-off layout that keeps its ports, logic, clock tree, pins
and outline. Its limits file equals the signed-off one except for the raised figures: clk 870 ps, clk_reg
1,740 ps, setup uncertainty 3% of the period (26.1 ps), cmd 435 ps, rec 348 ps, ref and chr 391 ps. Our own share check holds the instances that a level's
rounds added, removed, resized or moved to 3% of its signed-off instances.

Line-buffer ordering
--------------------

Four engines share one row, so the order of write-backs and gathers is the line manager's main job. It was
model-checked in Murphi before the tracker and line-buffer RTL: one model of the tracker's messages and one of
the gather pipeline edge by edge, at two engines, three CTU columns and two pictures of two rows, the smallest
size at which requests collide and a picture boundary occurs, at three and four engines, and with pictures one
CTU row high between two others. The models, their runs, what they leave out and the bench tests drawn from
them are in the document Line buffer ordering. make model runs them outside CI.

Every configuration passes with the rules of Write-back and wavefront, those that the engines keep included,
and each deliberate fault fails with its own message. The findings:

* The weaker picture-boundary rule (row 0 of a picture writes back CTU c once the previous picture's last row
  has gathered range c) destroys data in the shared words 10 and 21. With three engines it also lets the
  previous picture's second-last row put its samples over row 0's. The rule with range c+1 is safe.
* A first row that reports all its gathers done at once lets row 0 of the picture after a one-row picture
  write back before the rows ahead of it have gathered. So does a walk that takes an engine on a later row
  as done, since that engine may have run a one-row picture. The walk of Write-back and wavefront passes at
  pictures of 3, 1 and 2 rows, of 2, 1 and 4 rows and of 2, 1, 1 and 2 rows, and a walk one hop shorter
  fails at the last.
* The write-back wait binds only at a picture's first row. Elsewhere the gather rule implies it, so the
  uniform rule costs nothing.
* The tail-register merge is needed. The above-right merge has no observable effect (see Write-back and
  wavefront).
* If trk_row moved on before the row's last write-back word, the successor would take a predecessor on a
  later row as all done and gather the last range before it is written.
* A count raised at the first word of a range lets a reader overtake the writer, because windows advance 16
  samples a slot and words 12.
* A count that stopped at W would stall the write-back of the last column without an explicit all-done
  clause.
* Each engine requests only in its slot, and a window's offset is taken from 128c mod 12.

The models leave out the chroma row (same geometry and rules), the engines' internals, the dispatch FIFOs, one
engine's prefetch of range c+2 during its own write-back, and the tracker's two register stages between trk_*
and pred_*. After a row change the engine therefore ignores pred_* for three cycles, until the view for its
new row has arrived, and that guard is outside the models. Resets, clock gating, the 16-bit row wrap
and widths other than 3 and 4 CTUs are not modelled either.

RTL freeze
----------

The RTL is frozen from commit ``34c7e81``, which mends the tracker at the wrap of the global row: rows 0
to 3 after the wrap now wait for the rows before it (section Write-back and wavefront). The freeze before it
was commit ``7835275``, which, with commit ``810b4cc``, mended the CCLM down-sampling at the block's left and
top edges and the gathered count after a picture one CTU row high. Every level is built from its sources
and signed off whole in each release (run records Release 2.0, Release 2.1 and Release 2.2). A later RTL change needs a
reason from a report, a review or a failing test, given in its commit and in a run record, and takes every
level it touches through the flow and sign-off again. Layout scripts and constraints are not frozen. The
testbenches, the case generator and the reference model are locked with the sign-off limits.

Decisions
---------

* Engines are chosen by the global row, which runs across pictures, and the command contract is stated in
  global rows.
* For r > 0 a CTU's commands follow those of CTU (g-1, min(c+1, W-1)), which also orders the rows of a
  picture one CTU wide.
* The configuration is stamped into each CTU command at dispatch, and a row keeps its picture's configuration
  to the end.
* A PICTURE command takes CONFIG in the cycle in which cmd accepts it.
* A PICTURE command with a bad configuration is dropped, apart from ERROR.bad_config and its count in
  COMMANDS.
* CONFIG carries the collocated flag and the picture height as well as the chroma format and width, so that
  dispatch can mark the first and last rows of a picture.
* A CTU is coded as a uniform grid of blocks of one size, given in its CTU command, and each block is one BLOCK
  command with its reference line, filter flag and CCLM flag.
* Row g writes back CTU c only after row g-1 has gathered range c+1 or finished its gathers.
* While the core is in reset every partition gate is forced open and the west-strip enable copies are held at
  0.
* The dispatch queue storage and the channel registers have clock gates of their own in the top.
* The engine's large data registers that load under one enable are clocked through gates of their own,
  not held by load gates (section Clock gating).
* scan_out is 0 outside test mode.
* rec{n}_valid reaches the gate terms through a register in the west strip, so a stopped gate opens one cycle
  after rec{n}_valid rises, and the enable copies load from gate_held rather than from the gate's own term.
* The line buffer's request inputs go straight to the SRAMs, which act as the request register.
* A partition's register tree is delayed to its SRAMs' clock arrival at FF where the SRAMs are reached later,
  rather than hold buffers on every SRAM input.
* The engine's repair aims further than its budget on the ready inputs, where the top's side of the path
  costs more than the budget's strip.
* The above-right merge of a range's last word is kept, although no reader can see those samples.
* CCLM_LANES is 6, the accepted lane count that comes nearest the size estimate.
* The down-sampled luma banks are a ring of 256 words, so a 4:2:2 64x64 block streams through them.
* The neighbour store holds four samples a word, so every access is whole words, and keeps two gathered
  ranges.
* The block's own down-sampling takes column -1 and, for five taps, row -1 from the neighbour store where
  they are available, as the standard does, and pads from the block only where they are not. Only one luma
  row above is used at a CTU's top edge.
