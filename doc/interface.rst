Pitaya-IPR interface specification
==================================

Pitaya-IPR takes the decoder's command stream and, for each of four engines, the reconstructed samples of
the engine's CTU row. It returns the intra reference array of every block and the chroma that the
cross-component linear model (CCLM) predicts for it. This document gives what is seen at the top ports and
registers. Sizes, clocking and the floorplan are derived in the Pitaya-IPR specification.

Ports
-----

Every data port is valid/ready. A beat is transferred on a rising edge of its clock at which valid and ready
are both high. Samples are 10 bits, and sample 0 of a bus is in bits [9:0]. Every port is registered inside
the block, so no output depends on an input in the same cycle. A source must raise valid without waiting for
ready, because rec{n}_ready of a stopped engine rises only after rec{n}_valid has been seen.

In the table n is 0 to 3, the engine. CCLM_LANES is 6 in this build, so chr{n}_data is 60 bits, and it is
reported in VERSION.

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - clk
     - in
     - 1
     -
     - core clock, 909 ps (870 ps after the ECO)
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - reg_rst_n
     - in
     - 1
     - async
     - register reset, active low
   * - cmd_valid, cmd_ready
     - in, out
     - 1, 1
     - clk
     - command handshake
   * - cmd_data
     - in
     - 64
     - clk
     - command (see Commands)
   * - rec{n}_valid, rec{n}_ready
     - in, out
     - 1, 1
     - clk
     - reconstruction handshake
   * - rec{n}_data
     - in
     - 160
     - clk
     - 16 reconstructed samples
   * - rec{n}_last
     - in
     - 1
     - clk
     - last beat of a block's luma, or of its chroma
   * - ref{n}_valid, ref{n}_ready
     - out, in
     - 1, 1
     - clk
     - reference handshake
   * - ref{n}_data
     - out
     - 160
     - clk
     - 16 reference samples
   * - ref{n}_last
     - out
     - 1
     - clk
     - last beat of a block's reference array
   * - chr{n}_valid, chr{n}_ready
     - out, in
     - 1, 1
     - clk
     - predicted chroma handshake
   * - chr{n}_data
     - out
     - 10*CCLM_LANES
     - clk
     - CCLM_LANES predicted samples, Cb and Cr alternating
   * - chr{n}_last
     - out
     - 1
     - clk
     - last beat of a block's prediction
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1, 1
     - clk_reg
     - write address handshake
   * - s_axil_awaddr, s_axil_awprot
     - in
     - 12, 3
     - clk_reg
     - byte address, protection (ignored)
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1, 1
     - clk_reg
     - write data handshake
   * - s_axil_wdata, s_axil_wstrb
     - in
     - 32, 4
     - clk_reg
     - write data and byte strobes
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1, 1
     - clk_reg
     - write response handshake
   * - s_axil_bresp
     - out
     - 2
     - clk_reg
     - OKAY (0) or SLVERR (2)
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1, 1
     - clk_reg
     - read address handshake
   * - s_axil_araddr, s_axil_arprot
     - in
     - 12, 3
     - clk_reg
     - byte address, protection (ignored)
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1, 1
     - clk_reg
     - read data handshake
   * - s_axil_rdata, s_axil_rresp
     - out
     - 32, 2
     - clk_reg
     - read data, OKAY (0) or SLVERR (2)
   * - s_axil_phase
     - out
     - 1
     - clk
     - high in the clk cycle that ends on a clk_reg rising edge
   * - test_mode
     - in
     - 1
     -
     - 1 in the shift and capture modes
   * - scan_en
     - in
     - 1
     -
     - 1 in the shift mode
   * - scan_in, scan_out
     - in, out
     - 12, 12
     - clk
     - scan chains, bits [2n+1:2n] engine n, [9:8] line buffer, [10] top on clk, [11] top on clk_reg

Port timing is set against the mean clock arrival at the port registers. At 909 ps the external delays are
455 ps on cmd, 364 ps on rec, 409 ps on ref and chr and half the clk_reg period on the AXI4-Lite port. Each
figure applies to every signal of its interface in both directions, and the minimum delay is 0. At 870 ps they
are 435, 348 and 391 ps. Ports are driven by BUFx4_ASAP7_75t_R and loaded with 10 fF.

The scan chains are stitched in layout. In the RTL scan_out is 0. In a netlist each scan_out passes an AND gate
with test_mode, so it is 0 whenever test_mode is 0.

Clocks
------

clk runs everything but the register file. clk_reg is made inside the block by a clock gate on clk that is
enabled in alternate cycles, so its period is twice that of clk and every clk_reg rising edge is also a clk
rising edge. clk_reg is high only for the high phase of clk (a 25% duty cycle). The AXI4-Lite port is timed on
clk_reg, and an AXI4-Lite handshake takes place only at a clk_reg rising edge.

s_axil_phase marks those edges for an AXI4-Lite master that runs on clk. It is high in every clk cycle that
ends on a clk_reg edge. During a joint reset (below) every clk edge is a clk_reg edge and s_axil_phase is high
in every cycle. The master must take the phase from s_axil_phase and not from a count of its own.

In the shift and capture modes (test_mode 1) every clock gate is held open, clk_reg equals clk, and clk runs
at 10 ns. s_axil_phase keeps alternating there and marks no clk_reg edge, and the AXI4-Lite port is not used
in these modes.

Resets
------

rst_n resets the core domain (dispatch, tracker, engines, line buffer and merge) and reg_rst_n the register
domain (the AXI4-Lite slave and the register file). Both are asynchronous at the port and active low. Each
passes a two-stage synchroniser on clk and then acts as a synchronous reset. A reset must be held low for at
least 4 clk cycles with clk running. The synchronised reset is asserted at the second clk edge after the port
falls and released at the second clk edge after it rises, or one edge later when the port changes close to an
edge. The first cycle after a reset is the cycle that begins at the edge that releases the synchronised reset
(for the register domain, the first clk_reg edge at which it is seen released).

Core reset alone
  All work in flight is dropped, and the core returns to idle. cmd_ready and every rec{n}_ready are low from
  the edge that asserts the synchronised reset until the edge that releases it, so a transfer can still be
  taken at the edges before, and its work is dropped. The engines register their reset, so ref{n}_valid and
  chr{n}_valid are low from the second clk edge after the synchronised reset is asserted (the fourth after
  rst_n falls) until a new block produces output. Every partition clock gate is forced open, so an engine
  whose clock was stopped is reset too. The register domain keeps running. Registers keep their values, and
  PICTURES, COMMANDS, BLOCKS0 to BLOCKS3 and STATUS read 0 from the second clk edge after the synchronised
  reset is asserted. The counters stay at 0 until they count again. From the second clk edge after the
  synchronised reset is released, STATUS shows the core again, and the gates that the reset held open close
  after their idle cycles. After a core reset the command stream starts again with a PICTURE command, and the
  picture that was interrupted is not resumed.

  cmd_ready and the rec{n}_ready ports follow two separate synchronisers of rst_n. When rst_n changes close
  to a clk edge, the two groups may fall or rise one edge apart, each within the window given above.

Register reset alone
  Every register returns to its reset value (see Registers). s_axil_awready, s_axil_wready, s_axil_arready,
  s_axil_bvalid and s_axil_rvalid are low from the first clk_reg edge at which the synchronised reset is seen
  until the first clk_reg edge at which it is seen released. An access that was in progress gets no
  response. The core keeps running.
  Queued and running rows keep the configuration stamped into their commands, so a picture in flight is not
  disturbed. A PICTURE command accepted after the reset takes the reset value of CONFIG unless CONFIG has
  been written since. The core counters (PICTURES, COMMANDS, BLOCKS0 to BLOCKS3) count on. An error that the
  core reports while the register reset is asserted is lost.

Both together
  Both domains are reset as above. The clk_reg divider is reset too, and while both resets are asserted it
  holds the clk_reg gate open, so the register domain sees every clk edge and its synchronous reset acts. A
  reset of either domain alone leaves the divider running, so the other domain keeps its clk_reg edges.

First cycle after a reset
  cmd_ready is high in the first cycle after the core reset, and a command presented in that cycle is taken
  at its closing edge. rec{n}_ready stays low until engine n has started a block. s_axil_awready,
  s_axil_wready and s_axil_arready are high in the first clk_reg cycle after the register reset, and an access
  presented in that cycle is taken at its closing edge.

Commands
--------

A command is one 64-bit word with its opcode in cmd_data[63:60]. Reserved bits must be 0.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Op
     - Name
     - Fields and action
   * - 0
     - NOP
     - none. Counted in COMMANDS and otherwise ignored.
   * - 1
     - PICTURE
     - none. Starts a picture. The command takes CONFIG as it stands in the cycle in which cmd accepts it.
       When it reaches decode, dispatch loads that value into its shadow configuration and advances the global
       row base by the previous picture's height (to 0 for the first picture after a core reset). If CONFIG
       has width 0, width above 60 or height 0, the command sets ERROR.bad_config and is otherwise ignored.
       The CTU and BLOCK commands that follow it, up to the next PICTURE command, are then outside the
       command contract.
   * - 2
     - CTU
     - [7:0] r, the CTU row in the picture (0 to H-1). [13:8] c, the CTU column (0 to W-1). [16:14] size code
       k (0 to 4). Starts a CTU of 128x128 luma samples coded as a uniform grid of SxS blocks, S = 4 << k (4,
       8, 16, 32 or 64), in raster order. The CTU goes to engine g mod 4, where g is the global row, the row
       base plus r (16 bits, wrapping).
   * - 3
     - BLOCK
     - [1:0] line d (0 to 3), [2] filter, [3] cclm. One block of the current CTU, routed to the engine of the
       most recent CTU command. d is taken as 0 for a block in the CTU's first block row. cclm is ignored
       when S is 4.
   * - 4 to 15
     -
     - Counted in COMMANDS, dropped, and ERROR.bad_command is set (NOP does not set it).

Dispatch stamps every CTU command with the shadow configuration (chroma format, collocated flag, width and
height of its picture) as it routes it, and the engine works from the stamp. A later PICTURE command or a
write to CONFIG never changes a row that is queued or running.

The command stream must keep the following order. Rows are counted as global rows, which run on across
pictures.

* A PICTURE command comes before the CTU commands of its picture and after every command of the previous
  picture.
* Every row has W CTU commands, in column order from 0, and each is followed by exactly (128/S)^2 BLOCK
  commands. The commands of one CTU are contiguous. NOP and opcodes 4 to 15 may stand anywhere, between
  the commands of one CTU too.
* For r > 0, every command for CTU (g, c) follows every command for CTU (g-1, min(c+1, W-1)). In a picture
  one CTU wide this keeps row g behind row g-1. Without it an engine could wait for a write-back whose
  commands are queued behind its own.
* Every command for row g follows every command for row g-4, which runs on the same engine.
* r, c and k are within the picture and the ranges above.

A stream that breaks this order has undefined results. Any engine may return wrong samples or stop, and
only a core reset restores defined operation.

Block streams
-------------

For each BLOCK command, engine n carries the block through four streams in this order.

1. ref{n}: the luma reference array of the block, 4S+1 samples, 16 a beat. Array sample j is in beat j div 16,
   lane j mod 16. The block takes ceil((4S+1)/16) beats (17 for S = 64), and ref{n}_last marks the last.
2. rec{n}, luma: the block's S*S reconstructed luma samples in raster order, 16 a beat, S*S/16 beats (one for
   S = 4). rec{n}_last marks the last luma beat.
3. chr{n}, only when cclm is set and S is at least 8: the predicted chroma block of wc x hc positions (4:2:0:
   S/2 x S/2, 4:2:2: S/2 wide and S tall) in raster order, each position as Cb then Cr. A beat holds
   CCLM_LANES/2 positions, lane 2i the Cb and lane 2i+1 the Cr of one position, and the block takes
   ceil(2*wc*hc/CCLM_LANES) beats (342 for a 64x64 block in 4:2:0 and 683 in 4:2:2 at six lanes). A beat may
   span two chroma rows. chr{n}_last marks the last.
4. rec{n}, chroma: the block's reconstructed chroma, 2*wc*hc samples in raster order of positions, Cb then Cr,
   16 a beat. rec{n}_last marks the last chroma beat.

Unused lanes of a last beat are 0 on outputs and ignored on inputs. rec{n}_last must be set exactly on the last
beat of each part.

The engine orders the streams as follows.

* ref{n} of a block is sent after every rec{n} beat of the engine's previous block has been taken.
* The luma of a block is taken on rec{n} only after every read of the block's reference array has gone out to
  the engine's neighbour store. Those reads stop while ref{n} is held, so the luma can wait on ref{n}_ready.
* The chroma of a CCLM block is taken only after its last chr{n} beat has been sent.
* A 4:2:2 block of 64x64 with CCLM has 2,048 down-sampled samples, more than the 1,536 that the engine's
  banks hold. The down-sampler then waits for the predictor to free words, so rec{n}_ready can fall inside the
  block's luma and wait on chr{n}_ready.

The environment must keep two rules, or the block can deadlock:

* ref{n} and chr{n} must be taken without waiting for rec{n}. In particular, a sender must not wait for a
  block's luma to be taken on rec{n} before it takes the block's ref{n}.
* While ref{n}_ready is held low, the engine's write-back of its previous CTU can wait too, and with it the
  next row on engine n+1 mod 4. A consumer must therefore not make ref{n}_ready of one engine depend on the
  progress of another engine's outputs, or the wavefront can stall.

Reference array
---------------

P(X, Y) is the reconstructed luma sample of the picture at column X and row Y, as delivered on rec{n}. A
block of size S at position (x, y) in CTU (r, c), with line d (0 when y is 0), has its origin at xa = 128c + x
and ya = 128r + y. W is the picture width in CTUs. The array p[j], j = 0 to 4S, is

* p[j] = left[2S-1-j] for j = 0 to 2S-1, with left[i] = P(xa-1-d, ya+i) (bottom-left first),
* p[2S] = P(xa-1-d, ya-1-d), the corner,
* p[2S+1+i] = above[i] for i = 0 to 2S-1, with above[i] = P(xa+i, ya-1-d).

Availability is decided for each segment of S samples.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Segment
     - Available when
   * - above[0..S-1]
     - y > 0 or r > 0
   * - above[S..2S-1]
     - y > 0: x+S < 128. y = 0: r > 0 and (x+S < 128 or c+1 < W)
   * - left[0..S-1]
     - x > 0 or c > 0
   * - left[S..2S-1]
     - x = 0: c > 0 and y+S < 128. x > 0: never
   * - corner
     - (y > 0 or r > 0) and (x > 0 or c > 0)

Unavailable samples are substituted in index order. If no sample is available, every sample is 512.
Otherwise p[0], if unavailable, takes the value of the available sample with the lowest index, and every
other unavailable p[j] takes the value of p[j-1] after substitution.

When the filter bit is set, the substituted array is filtered with [1 2 1]. q[0] = p[0], q[4S] = p[4S], and
q[j] = (p[j-1] + 2p[j] + p[j+1] + 2) >> 2 for the others.

Pictures are whole CTUs (128W by 128H luma samples), so no sample outside the picture is ever used.

CCLM prediction
---------------

The engine predicts chroma as the standard's INTRA_LT_CCLM mode (Versatile Video Coding (ITU-T H.266),
clause 8.4.5.2.14). All arithmetic is on integers, and >> is an arithmetic shift.

Y[i][j] is luma at column i and row j relative to the block origin (xa, ya). The block's own luma comes from
its rec{n} beats. In the down-sampling below, Y[-1][j] is the reconstructed column left of the block when
availL (see Neighbours), and Y[0][j] otherwise, and Y[i][-1] is the row above when availT, and Y[i][0]
otherwise. No other
coordinate outside the block occurs there. Negative coordinates in the neighbour formulas further down are
picture samples left of or above the block.

Down-sampling, for each chroma position (xc, yc):

* 4:2:0, collocated 0 (six taps): ds = (Y[2xc-1][2yc] + Y[2xc-1][2yc+1] + 2Y[2xc][2yc] + 2Y[2xc][2yc+1] +
  Y[2xc+1][2yc] + Y[2xc+1][2yc+1] + 4) >> 3
* 4:2:0, collocated 1 (five taps): ds = (Y[2xc][2yc-1] + Y[2xc-1][2yc] + 4Y[2xc][2yc] + Y[2xc+1][2yc] +
  Y[2xc][2yc+1] + 4) >> 3
* 4:2:2 (three taps): ds = (Y[2xc-1][yc] + 2Y[2xc][yc] + Y[2xc+1][yc] + 2) >> 2

Neighbours. availT is the availability of above[0..S-1] and availL that of left[0..S-1]. numT = wc when availT,
else 0, and numL = hc when availL, else 0.

* Both available: two above picks at xc = start + i*step with start = numT >> 2 and step = max(1, numT >> 1),
  then two left picks at yc = start + i*step with start = numL >> 2 and step = max(1, numL >> 1), i = 0, 1.
* One side available with N positions: four picks on that side at start + i*step, start = N >> 3,
  step = max(1, N >> 2), i = 0 to 3.
* Neither: every predicted sample, Cb and Cr, is 512.

Picks are numbered 0 to 3, above picks first. Pick i is a down-sampled luma value L[i] and the Cb and Cr
samples next to the block: C(xc, -1) in the chroma row above for an above pick, C(-1, yc) in the chroma column
to the left for a left pick. C is relative to the chroma block's origin, (xa/2, ya/2) in 4:2:0 and (xa/2, ya)
in 4:2:2. L[i] is

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pick and format
     - Down-sampled neighbour luma
   * - above, 4:2:0 six taps
     - (Y[2xc-1][-2] + Y[2xc-1][-1] + 2Y[2xc][-2] + 2Y[2xc][-1] + Y[2xc+1][-2] + Y[2xc+1][-1] + 4) >> 3
   * - above, 4:2:0 five taps
     - (Y[2xc][-3] + Y[2xc-1][-2] + 4Y[2xc][-2] + Y[2xc+1][-2] + Y[2xc][-1] + 4) >> 3
   * - above, 4:2:2, or 4:2:0 with y = 0
     - (Y[2xc-1][-1] + 2Y[2xc][-1] + Y[2xc+1][-1] + 2) >> 2
   * - left, 4:2:0 six taps
     - (Y[-3][2yc] + Y[-3][2yc+1] + 2Y[-2][2yc] + 2Y[-2][2yc+1] + Y[-1][2yc] + Y[-1][2yc+1] + 4) >> 3
   * - left, 4:2:0 five taps
     - (Y[-2][2yc-1] + Y[-3][2yc] + 4Y[-2][2yc] + Y[-1][2yc] + Y[-2][2yc+1] + 4) >> 3
   * - left, 4:2:2
     - (Y[-3][yc] + 2Y[-2][yc] + Y[-1][yc] + 2) >> 2

At the CTU's top edge only one luma row above exists, hence the three-tap above rule for y = 0. In an above
pick column 2xc-1 is taken as column 0 when xc is 0, and in a five-tap left pick row 2yc-1 is taken as row 0
when yc is 0.

Model. The same four picks give separate parameters for Cb and Cr, and the groups are chosen by luma alone.
Start with minGrp = {0, 2} and maxGrp = {1, 3}, and apply in turn:

1. if L[minGrp[0]] > L[minGrp[1]], swap minGrp[0] and minGrp[1],
2. if L[maxGrp[0]] > L[maxGrp[1]], swap maxGrp[0] and maxGrp[1],
3. if L[minGrp[0]] > L[maxGrp[1]], swap the groups,
4. if L[minGrp[1]] > L[maxGrp[0]], swap minGrp[1] and maxGrp[0].

minY and maxY are the averages (u + v + 1) >> 1 of the luma of each group, and minC and maxC those of the
component's samples of the same picks. Then, with divSig = {0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0}:

* diff = maxY - minY. If diff is 0, then a = 0, k = 0 and b = minC.
* Otherwise diffC = maxC - minC, x = floor(log2(diff)), normDiff = ((diff << 4) >> x) & 15, and x is increased
  by 1 when normDiff is not 0. y = floor(log2(abs(diffC))) + 1 when diffC is not 0, else 0.
* a = (diffC * (divSig[normDiff] | 8) + r) >> y, with r = 1 << (y-1) when y > 0, else 0.
* If 3 + x - y < 1, then k = 1 and a = sign(a) * 15, else k = 3 + x - y.
* b = minC - ((a * minY) >> k).

Each predicted sample is clip(0, 1023, ((ds * a) >> k) + b) with its component's a, k and b. The swaps leave
maxY >= minY. With S of at least 8 there are always four picks.

Registers
---------

The register file is an AXI4-Lite slave on clk_reg with a 12-bit byte address and 32-bit data. Addresses are
word aligned and address bits [1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 12 9 52 15

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x50495052
     -
   * - 0x004
     - VERSION
     - RO
     - [15:0] 0x0100, [23:16] CCLM_LANES
     -
   * - 0x008
     - CONTROL
     - RW
     - [0] gate_override: every partition clock gate open
     - 0
   * - 0x00C
     - CONFIG
     - RW
     - [0] chroma_format (0 4:2:0, 1 4:2:2), [1] collocated (4:2:0 five taps), [13:8] width in CTUs,
       [23:16] height in CTU rows
     - width 60, height 34, others 0
   * - 0x010
     - STATUS
     - RO
     - [3:0] engine busy, [7:4] engine clock gate enabled, [8] line buffer clock gate enabled, [9] dispatch
       holds no command
     - core reset
   * - 0x014
     - ERROR
     - RW1C
     - [0] bad_command, [1] bad_config
     - 0
   * - 0x018
     - PICTURES
     - RO
     - pictures whose last CTU has completed
     - core reset
   * - 0x01C
     - COMMANDS
     - RO
     - commands accepted on cmd, every opcode
     - core reset
   * - 0x020 to 0x02C
     - BLOCKS0 to BLOCKS3
     - RO
     - blocks completed by engine 0 to 3
     - core reset

Unused bits read 0. The counters are 32 bits and wrap. PICTURES, COMMANDS, BLOCKS0 to BLOCKS3 and STATUS
follow the core reset only, and CONTROL, CONFIG and ERROR the register reset only.

The counters lag the events that they count. COMMANDS counts a command at the clk edge after the one that
accepts it on cmd. The engines' blk_done and pic_done pulses are registered where they enter merge, so
BLOCKSn counts a block one cycle after engine n's blk_done pulse (at the second clk edge after the pulse
rises). PICTURES counts a picture two cycles after pic_done (at the third edge), because the four engines'
picture pulses are summed in a register of their own before the counter. A block counts when engine n has
stored its last rec beat. Its reference beats may still wait at ref{n}, and in the first block row of a CTU
the store waits for the write-back of the previous CTU.

AXI4-Lite behaviour:

* One read and one write can be outstanding. Write address and write data may arrive in either order or
  together. A write and a read may complete in the same clk_reg cycle.
* A read or write of an address outside the map returns SLVERR, and a read of one returns 0. Other accesses
  return OKAY.
* A write to a read-only register is ignored and returns OKAY.
* wstrb selects the bytes written. A field changes only when the strobe of its byte is set, and byte 3 holds
  no field.
* Read data is the register's value just before the clk_reg edge that takes the read address, so a write
  that takes effect at the same edge is not seen.
* ERROR bits are set by the core and cleared by writing 1. An error in the same cycle as the write that clears
  its bit leaves the bit set.
* CONFIG is read only in the cycle in which cmd accepts a PICTURE command. A CONFIG write whose response has
  been received before the PICTURE command is presented is always seen by that picture, and a write that
  takes effect at the accepting edge or later is not.

Clock gating at the ports
-------------------------

Each engine and the line buffer have a clock gate at their clock root. Engine n's gate is open while any of
these holds, and it closes after 8 consecutive cycles in which none holds:

* dispatch holds a command for engine n,
* rec{n}_valid was high in the previous cycle (it is registered beside the port),
* engine n is busy (a queued command or rec beat, a block in progress, a line-buffer write not yet issued,
  a line-buffer read in flight or wanted, or a valid output),
* the core is in reset,
* CONTROL.gate_override is 1.

The line buffer's gate is open while any engine's gate is open.

At the ports this is seen as follows.

* While engine n's clock is stopped, rec{n}_ready is low and no beat is taken. ref{n}_valid and chr{n}_valid
  are low, because an engine with a valid output is busy.
* On a stopped engine rec{n}_ready rises no earlier than two cycles after the one in which rec{n}_valid
  rises, and never while the clock is stopped.
* Stopping and restarting the clock changes no output value.
* STATUS shows the tracker's gate enables, gate_override included. test_mode, which holds every gate open in
  the shift and capture modes, is not shown.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Resource
     - Requests that meet
     - Outcome
   * - Dispatch FIFOs (cmd_ready)
     - commands for different engines in one stream
     - Each engine has a FIFO of 8, behind a two-entry input stage. A command for a full FIFO waits in the
       stage, and every later command waits behind it. cmd_ready falls once a second command is taken
       behind it, so 10 commands after the engine stops taking commands, and rises in the cycle after the
       engine frees an entry. An engine held at its outputs takes up to 3 commands beyond its running block
       into its own queue first. Commands reach each engine in stream order. How far the engines run apart
       is free.
   * - Line-buffer range c
     - write-back of CTU c by row g, gathers of range c by row g+1
     - Row g+1 gathers range k only after row g has written back ranges 0 to k or has finished its row, so
       it always reads row g's samples.
   * - Word shared by ranges c and c+1 (for example luma word 21, samples 252 to 263)
     - write-back of CTU c by row g, gather of range c+1 by row g-1, write-back of CTU c+1 by row g-2
     - Row g writes back CTU c only after row g-1 has gathered range c+1 or finished its gathers. Row g-1 can
       gather range c+1 only after row g-2 has written it back, so row g's samples are written last.
   * - Line buffer across a picture boundary
     - the last rows of one picture, the first rows of the next
     - The same rules apply in global rows. The last row of a picture writes nothing back. Row 0 of the next
       picture writes back CTU c only after the previous picture's last row has gathered range c+1 or
       finished its gathers. A picture one row high gathers nothing, so after one or more of them the rule
       applies to the last row before them.
   * - Line-buffer access slot
     - gathers and write-backs of the four engines
     - One access a cycle, and each cycle belongs to one engine in turn, so requests never contend. Accesses
       take effect in the order of their requests, and a read requested after a write to the same word
       returns the written data.
   * - Down-sampled luma banks
     - 4:2:2 64x64 CCLM block: down-sampler writes, predictor reads
     - rec{n}_ready waits for the predictor to free words, and so on chr{n}_ready.
   * - Engine streams
     - rec{n} chroma and chr{n} of a CCLM block
     - The chroma is taken only after the last chr{n} beat.
   * - Engine n's neighbour store
     - reference reads of a block, its rec{n} luma, the write-back of the previous CTU
     - The reference reads go first. The luma waits for them, and the write-back can wait while ref{n} is
       held (see Block streams).
   * - Shadow configuration
     - PICTURE command while rows of the previous picture are queued or running
     - Rows keep the configuration stamped at their dispatch. Only later CTU commands get the new one.
   * - CONFIG
     - AXI4-Lite write, PICTURE command
     - The PICTURE command takes CONFIG as it stands in its accept cycle on cmd, even if it then waits behind
       a stalled command (see AXI4-Lite behaviour).
   * - ERROR
     - core error, AXI4-Lite clear of the same bit
     - The bit stays set.
   * - Registers during a core reset
     - AXI4-Lite accesses
     - Completed normally. Counters and STATUS read their reset values, and writes take effect.
   * - Core during a register reset
     - commands and blocks in flight
     - Run on unchanged. AXI4-Lite accesses wait until the reset is released.
   * - Command contract broken
     - any
     - Undefined until the next core reset.

Partition interfaces
--------------------

This section is for integration. Each partition is hardened once, and the top instantiates pitaya_engine four
times (u_engine0 to u_engine3) and pitaya_linebuf once (u_linebuf), with no parameter override. Every
partition port is registered inside its partition, except the line buffer's request inputs, which go through
the bank decode to the SRAM pins. Every partition gets its clock from its own gate in the top on its port clk,
and its synchronous reset rst_n from the top.

Engine command
~~~~~~~~~~~~~~

Dispatch passes BLOCK commands unchanged and rewrites CTU commands as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - CTU command to an engine
   * - [63:60]
     - 2
   * - [59:44]
     - g, the global row (16 bits, wrapping)
   * - [43]
     - last row of its picture (r = H-1)
   * - [42]
     - first row of its picture (r = 0)
   * - [41]
     - chroma format (0 4:2:0, 1 4:2:2)
   * - [40]
     - collocated (4:2:0 five taps)
   * - [39:34]
     - picture width W in CTUs (1 to 60)
   * - [16:14]
     - size code k
   * - [13:8]
     - c
   * - [7:0]
     - r

Engine ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Use
   * - clk, rst_n
     - in
     - 1
     - gated clock, synchronous reset
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 2, 2
     - scan
   * - cmd_valid, cmd_ready, cmd_data
     - in, out, in
     - 1, 1, 64
     - engine command from dispatch
   * - rec_valid, rec_ready, rec_data, rec_last
     - in, out, in, in
     - 1, 1, 160, 1
     - die port rec{n} through the west strip
   * - ref_valid, ref_ready, ref_data, ref_last
     - out, in, out, out
     - 1, 1, 160, 1
     - die port ref{n}
   * - chr_valid, chr_ready, chr_data, chr_last
     - out, in, out, out
     - 1, 1, 10*CCLM_LANES, 1
     - die port chr{n}
   * - slot
     - in
     - 1
     - high in the cycle at whose end the engine may load its line-buffer request register. lb_req_* change
       only at such an edge and hold until the next.
   * - lb_req_valid, lb_req_write
     - out
     - 1, 1
     - line-buffer request, write when lb_req_write is 1
   * - lb_req_word, lb_req_offset
     - out
     - 11, 4
     - first word, and sample offset 0 to 11 of a read window
   * - lb_req_data
     - out
     - 120
     - whole word to write, sample 0 in [9:0]
   * - lb_rsp_valid, lb_rsp_data
     - in
     - 1, 160
     - read window of 16 samples. Responses come back in request order.
   * - trk_row, trk_row_valid
     - out
     - 16, 1
     - global row of the current or last CTU command, and whether one has arrived since reset. trk_row moves
       to a new row only after every write-back word of the previous row has been loaded into lb_req.
   * - trk_gathered
     - out
     - 7
     - ranges of row g-1 gathered by this row (0 to W), counted when a range's last response is stored, 127
       once the row's gathers are done (at once when r = 0)
   * - trk_written
     - out
     - 7
     - ranges written back by this row (0 to W), counted when a range's last word is loaded into lb_req, 127
       once the row's write-backs are done (a last row: once the row is finished)
   * - trk_first
     - out
     - 1
     - the current row is the first of its picture (r = 0). It changes with trk_row and holds while the
       partition clock is stopped.
   * - pred_gathered, pred_written
     - in
     - 7, 7
     - trk_gathered of the nearest earlier row that gathers (below) and trk_written of row g-1, from the
       tracker
   * - busy
     - out
     - 1
     - the engine holds work (see Clock gating at the ports)
   * - blk_done
     - out
     - 1
     - one-cycle pulse for each completed block, after its last rec beat
   * - pic_done
     - out
     - 1
     - one-cycle pulse when the last CTU of the last row of a picture is complete

pred_gathered and pred_written reach the engine two edges after the trk_* outputs that they follow. The
tracker registers its inputs, then registers its row comparison with the counts delayed beside it, and pred_*
leave through the count select without an output register. The engine registers them once more and ignores
them for 3 cycles after its trk_row changes. While the core is in reset the slot counter is held at 0.

Before the first block of CTU c in a row with r > 0, the engine gathers range c+1 when c+1 < W, and range 0
as well when c is 0. It may gather range k only when pred_written is at least k+1 or is 127. After CTU c is
complete, and unless the row is the last of its picture, it writes back luma range c and chroma range c, but
only when pred_gathered is at least c+2 or is 127. For a first row the predecessor is the previous picture's
last row, or the last row that gathers before any one-row pictures between them.

Rows 0 to 3 after a core reset have no rows before them. Row numbers wrap at 2^16, and rows 0 to 3 after a
wrap have the rows before the wrap as predecessors. The tracker tells the two apart by engine, because engine e
reaches a wrapped row 0 to 3 only after its own row 65,532 to 65,535. Once engine e has held a row of 4 or more
since the core reset, the relations below decide for its rows 0 to 3 as for any other row.

The tracker gives engine e at row g (from trk_row) the written count of its predecessor p = (e-1) mod 4 as
follows: 127 when g is 0 and engine e has held no row of 4 or more since the core reset, or when p is on a
later row ((trk_row[p] - (g-1)) mod 2^16 in 1 to 32767). p's own count when trk_row[p] = g-1 (mod 2^16). 0
otherwise, that is, when p has not yet reached row g-1 or has no valid row.

The gathered count is found by a walk over rows g-1, g-2 and g-3, nearest first, on engines q = (e-k) mod 4
for row g-k. When trk_row[q] = g-k and trk_first[q] is low, the count is trk_gathered[q]. When trk_row[q] =
g-k and trk_first[q] is high, or q is on a later row, the walk goes on to row g-k-1. When q has not reached
row g-k or has no valid row, the count is 0. A walk past row g-3, the receiving engine's own finished row,
gives 127, and so does a walk below row 0 while engine e has held no row of 4 or more since the core reset.
An engine on a later row has finished the row in question, but the tracker no longer knows whether it was a
first row, so the walk passes it rather than taking it as done. The walk is decoded from the same registered
snapshot as the counts, so pred_gathered has the same two-edge lag as pred_written.

Line buffer ports
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Use
   * - clk, rst_n
     - in
     - 1
     - gated clock, synchronous reset
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 2, 2
     - scan
   * - req_valid, req_write, req_owner
     - in
     - 1, 1, 2
     - request from the top channel register, owner engine
   * - req_word, req_offset, req_data
     - in
     - 11, 4, 120
     - first word, window offset, write data
   * - rsp_valid, rsp_owner, rsp_data
     - out
     - 1, 2, 160
     - read window, registered

The line buffer holds 1,280 words of 12 samples (120 of the 128 bits). Words 0 to 639 hold the luma row
(samples 0 to 7,679) and words 640 to 1,279 the chroma row, Cb and Cr interleaved with Cb at even samples.
Chroma sample s of CTU c is sample 128c + s of the chroma row. Word w is in bank w mod 8 at row w div 8. A
read of word w0 at offset o returns samples o to o+15 of words w0, w0+1 and w0+2 taken together. A write
replaces word w0 with req_data.

The gather pipeline is timed in edges from the edge that loads the engine's request register (edge 0). The
top channel registers the request with its owner at edge 1, the SRAMs capture their addresses at edge 2, the
three selected words are registered at edge 3 and the rotated window at edge 4 (the rsp outputs). The top
channel registers the response beside its engine at edge 5, and the engine registers it at edge 6. The top's
2-bit slot counter names the owner, and engine n's slot input is high in the cycle in which the engine may load
its request, so that the channel register selects engine n at the next edge.
