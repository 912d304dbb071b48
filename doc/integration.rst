Pitaya-IPR chip integration
===========================

Pitaya-IPR goes into the chip as one hard block, pitaya_top. It contains four instances of the engine
partition (u_engine0 to u_engine3) and one of the line buffer partition (u_linebuf), each hardened once and
placed in the top as a macro. The block ships in two revisions:

* the base revision, closed at 909 ps (1.10 GHz),
* the raised revision at 870 ps (1.15 GHz), a timing ECO of the base layout made by cell sizing, threshold
  swaps and buffers.

Both are timed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The ECO keeps the outline, pins,
macros, clock gates and flops, and does not rebuild the clock tree (the specification, section ECO to 1.15
GHz), so the two revisions take the same place in the chip. The behaviour at the ports and registers is
given in the interface specification.

Outline
-------

The block is a tall rectangle of 1.4:1. The engines stand in the west column with engine 0 at the south.
The line buffer fills the south of the east column, and the top's logic lies north of it. A 12 um channel of
the top runs between the columns at full height (the specification, section Floorplan). The outlines below
are those of releases 2.0 to 2.2. Release 1.3 had the outline before the area recovery: 273.564 x 382.59 um for
the top, 161.676 x 85.86 um for an engine and 91.80 x 293.22 um for the line buffer, with the same pin
rules.

==============  ===================  ===========  =================  ===========
Level           Die                  Core margin  Top routing layer  Supply pins
==============  ===================  ===========  =================  ===========
pitaya_top      267.732 x 375.03 um  0.54 um      M7                 M7
pitaya_engine   155.844 x 83.97 um   1.08 um      M6                 M6
pitaya_linebuf  91.80 x 291.06 um    1.08 um      M6                 M6
==============  ===================  ===========  =================  ===========

Die widths are whole sites (0.054 um) and heights whole rows (0.27 um). The partitions stand in R0 inside
the top with a 1 um halo. The chip sees only pitaya_top, which uses the layers up to M7. Its abstract
obstructs each of these layers, so the chip routes over the block on M8 and above only.

Pins
----

Signal pins sit on the west and north edges only, on M4 on the west edge and on M5 on the north edge. The
east and south edges carry no pins. The pin placer of each build places them under these rules.

=====  =====  =================================  ==================================================
Edge   Layer  Ports                              Placement
=====  =====  =================================  ==================================================
west   M4     rec{n}_*, ref{n}_*, chr{n}_*       within the height of engine n, so engine 0's
                                                 streams are the southernmost. Each stream of an
                                                 engine is one group, its pins together and in order.
north  M5     cmd_*, s_axil_*                    each interface one group, together and in order
                                                 (s_axil_phase is in the s_axil group)
north  M5     clk, rst_n, reg_rst_n, test_mode,  free along the edge
              scan_en, scan_in, scan_out
=====  =====  =================================  ==================================================

Exact pin coordinates are in the LEF abstract of the hand-off. They are the same in both revisions, because
the ECO moves no pin.

Inside the block an engine has rec, ref and chr on its west edge, opposite their die ports, and its other
ports on its east edge, facing the channel. The line buffer has all of its pins on its west edge, between
its two rows of banks. Partition pins are on M4.

Power
-----

The block has one supply domain (VDD and VSS) and no power switch. The top's grid is given below. Each
partition has the same rails and M5 and M6 straps, with its supply pins on M6.

======  ================================================  ========  =======
Layer   Use                                               Width     Pitch
======  ================================================  ========  =======
M1, M2  rails along the cell rows of the top's area       0.018 um  0.54 um
M5      straps in the top's area                          0.12 um   5.4 um
M6      straps in the top's area                          0.288 um  5.4 um
M7      straps over the whole die, north to south, which  0.544 um  10.8 um
        carry the block's supply pins
======  ================================================  ========  =======

The chip's grid comes down onto the M7 straps from M8. Over each partition a macro grid joins the M7 straps
to the partition's M6 supply pins.

Static IR drop is limited to 2% per rail, shared as 1% in each partition and 1% in the top because the drops
add. Sign-off feeds each net at the top's M7 pins, so the drop in the chip's grid above them is not part of
this limit and must be budgeted by the chip.

Clocks and resets
-----------------

============  ===  ==========================================================================
Port          Dir  Use
============  ===  ==========================================================================
clk           in   core clock, 909 ps in the base revision and 870 ps in the raised one, 10 ns
                   in the test modes
rst_n         in   core reset, active low
reg_rst_n     in   register reset, active low
s_axil_phase  out  in func, high in the clk cycle that ends on a clk_reg rising edge
============  ===  ==========================================================================

clk is the only clock input. The register clock clk_reg is made inside the block by a clock gate (u_cg_reg)
that the divider enables in alternate cycles. Its period is twice that of clk (1,818 ps in the base revision,
1,740 ps in the raised one), and it is high only during the high phase of clk, so each clk_reg rising edge is
also a clk rising edge. The AXI4-Lite port is timed on clk_reg, and a handshake completes only at a clk_reg
rising edge. An AXI4-Lite master that runs on clk must take the phase from s_axil_phase and not from a count
of its own, because during a joint reset of both domains each clk edge is a clk_reg edge and s_axil_phase is
high in every cycle.

The tracker gates each partition's clock at its root in the top (u_cg_engine0 to u_cg_engine3 and
u_cg_linebuf). CONTROL.gate_override holds these gates open (the interface specification, section
Registers), and test_mode holds all of the block's gates open in the test modes.

Both resets are asynchronous at the port, and the chip may assert and release them at any time. Inside, each
passes a two-stage synchroniser on clk and then acts as a synchronous reset, because the kit's scan flops
have no asynchronous reset. The interface specification, section Resets, gives the rule for the chip's reset
control and the timing that follows from it:

* A reset must be held low for at least 4 clk cycles with clk running.
* The synchronised reset is asserted at the second clk edge after the port falls and released at the second
  clk edge after it rises, or one edge later when the port changes close to an edge.

The 4 cycles give the register domain two clk_reg edges in reset. Either reset may be used alone. A core
reset drops the work in flight and leaves the registers and the AXI4-Lite port working, and a register reset
leaves the core running. No port accepts a transfer while the logic behind it is in reset. The constraints
bound each reset input to one clk period up to its first synchroniser stage and give it no hold check.

The constraints set the setup uncertainty of each clock at 3% of its period, rounded up to 0.1 ps (27.3 ps
on clk at 909 ps and 26.1 ps at 870 ps), and the hold uncertainty at 8 ps.

Port timing
-----------

Each port is registered inside the block, and no path runs from one port to another. Each interface has one
external delay, a share of its clock's period, which applies to all signals of the interface in both
directions. The minimum delay is 0 on all ports. Each input is assumed to be driven by BUFx4_ASAP7_75t_R and
each output to be loaded with 10 fF.

==============  =====================================  =======  ===============  ======  ======
Interface       Ports                                  Clock    Share            909 ps  870 ps
==============  =====================================  =======  ===============  ======  ======
command         cmd_valid, cmd_ready, cmd_data         clk      50%              455 ps  435 ps
reconstruction  rec{n}_valid, _ready, _data, _last     clk      40%              364 ps  348 ps
reference       ref{n}_valid, _ready, _data, _last     clk      45%              409 ps  391 ps
chroma          chr{n}_valid, _ready, _data, _last     clk      45%              409 ps  391 ps
registers       s_axil_* but s_axil_phase              clk_reg  50% of clk_reg   909 ps  870 ps
register phase  s_axil_phase                           clk      50%              455 ps  435 ps
==============  =====================================  =======  ===============  ======  ======

We give the specification's figures for ref and chr. The constraints compute each delay from its share and
round it up to the next ps, which gives 410 and 392 ps there. The other figures come out whole.

An external delay counts from the mean clock arrival at the block's port registers at that corner (the
constraints' at_mean_arrival reference), not from the clk pin. The block's clock insertion is therefore not
part of any budget. The budget holds when the chip clocks the register at the far end of a port at the same
time as the block clocks its port registers, so the chip's tree must match the block's insertion at clk.
In release 2.2 sign-off's ``clock_latency_ns`` (the mean arrival of clk_reg at SS) is 445.5 ps, skew
52.6 ps. The table below was taken from releases 1.2 and 1.3 (sign-off of ``pitaya_top``, mean arrival
from the clk pin, ps) and has not been taken again on the outline of releases 2.0 to 2.2:

=======  =====  =====  =====
clock    SS     TT     FF
=======  =====  =====  =====
clk      460.5  351.3  289.8
clk_reg  474.7  363.1  299.4
=======  =====  =====  =====

The raised revision has the same tree.
Sign-off also checks that the port registers lie close to that mean. The AXI4-Lite ports count from the mean
arrival of clk_reg at the register file. The scan ports get half of the 10 ns period in the test modes.

Test
----

=======  =========  =======  ==================================================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  ==================================================================
func     0          0        clk at the revision's period, clk_reg at twice that
shift    1          1        clk at 10 ns (100 MHz), all clock gates open, clk_reg equal to clk
capture  1          0        as shift
=======  =========  =======  ==================================================================

The hand-off SDCs of shift and capture time test_mode (10% of the period) and, in shift, scan_en (50%) as
inputs with their hold checks, and hold neither at 1. A chip-level run on OpenSTA must keep it so: with a case
analysis of 1 on the test enable of a clock gate, the timer passes no clock through the gate, and the flops
behind it (every partition, the register file, the dispatch queue, the channel and the engines' register
groups) go untimed.

The block has twelve scan chains, each inside one level, and the top wires the partition chains straight to
its scan ports. A partition chain lies behind the partition's clock gate. In the engine it also takes the
flops behind the register gates, which scan_en holds open in shift and the engine's tree clocks together with
its free registers. The top's chain on clk also takes the flops behind the dispatch queue and channel gates,
which test_mode holds open and the top's tree clocks together with its free registers. No chain therefore
needs a lockup latch.

==========================  ===========  =================================================================
scan_in, scan_out bits      Level        Flops
==========================  ===========  =================================================================
[1:0], [3:2], [5:4], [7:6]  engine       u_engine0 to u_engine3, two chains each
[9:8]                       line buffer  u_linebuf
[10]                        top          the top's flops on clk, those of the dispatch queue and the
                                         channel included
[11]                        top          the register domain, behind u_cg_reg
==========================  ===========  =================================================================

All flops but the reset synchronisers are SDFH scan flops, which have only an inverted output, so each stage
inverts and a chain of odd length returns its data inverted. The chains are stitched by location in layout,
so their lengths are those of the hand-off netlist. The ECO changes no flop, and the chains are the same in
both revisions. Each scan_out passes an AND gate with test_mode and is held low outside the test modes. In
the RTL, which has no chains, scan_out is 0.

SRAM models
-----------

=================  ===========  =======  ============================================
Macro              Level        Count    Use
=================  ===========  =======  ============================================
fakeram7_128x64    engine       4 each   neighbour store
fakeregfile_64x64  engine       4 each   down-sampled luma
fakeram_256x128    line buffer  8        the luma and chroma rows of the line buffer
=================  ===========  =======  ============================================

The kit gives each macro a LEF abstract and one Liberty view at typical (0.7 V, 25 C), and no layout. The
merged GDS holds each SRAM as an empty cell of its name, and simulation uses our models, kept with the RTL.
The slow and fast corners use the typical view, and the constraints derate the SRAM cells by 10% early and
late, twice the 5% of the other cells. For power and IR drop each fakeram_256x128 counts at 4 mW and each
smaller macro at 2 mW.

Any figure that rests on these models is an estimate. That covers the SRAM access paths (among them the line
buffer's bank-select stage and its request inputs, which go straight to the SRAM pins), the power of the
block and the IR drop.

Hand-off views
--------------

``make handoff`` builds the views of both revisions, and ``make handoff-base`` and ``make handoff-eco`` build
one each. The views of each level go to ``build/handoff/REVISION/LEVEL/``, where REVISION is base or eco, and
a list of the files with their sizes and SHA-256 sums goes to ``build/handoff/REVISION/MANIFEST.txt``. The
targets take the routed databases of the layout runs (``make signoff`` for the base revision, ``make eco``
for the raised one) and run no layout themselves. A missing database stops them with its name. The views are
built, not committed.

========  =============================================  ==============================================
View      Files                                          Contents
========  =============================================  ==============================================
database  LEVEL.odb, LEVEL.def                           the routed database, in the router's format and as DEF
GDS       LEVEL.gds                                      the layout, the partitions merged into the top's
LEF       LEVEL.lef                                      the abstract (outline, pin coordinates,
                                                         obstructions)
Liberty   LEVEL_slow.lib, LEVEL_typical.lib,             timing views at SS, TT and FF
          LEVEL_fast.lib
Verilog   LEVEL.v                                        the routed netlist, scan chains stitched
SPEF      LEVEL.spef                                     the extracted parasitics
SDC       LEVEL_func.sdc, LEVEL_shift.sdc,               the constraints of each mode at the revision's
          LEVEL_capture.sdc                              period
========  =============================================  ==============================================

The timing views are written from the routed database and its parasitics, the top's with the partition
views of the same revision and corner, one corner to a timer session, so that no view takes delays of
another corner. They carry no port driver, because the timer would count it into
every arc. The constraints are written as the timer reads them on the routed database.

The raised revision's views come from the ECO databases, which the ECO rounds make from the base revision's
signed-off databases with the repository's ECO round script. The line buffer had no ECO round, because it
met 870 ps as signed off (run record "ECO to 870 ps"), so its raised views are written from its base
database.

Open items
----------

These items are open in the block's sign-off records of release 2.2 (README, section Status).

* The top's static IR drop, in both revisions. Sign-off's drop analysis draws each partition's whole
  current at the partition's centre, so its figure for the top (1.75% at 909 ps, 1.79% at 870 ps, against
  the top's 1% share) depends on how far that point lies from an M7 strap. The project's own check
  (``make top-ir``) draws the top's own cells' workload power, adds each partition's current through the
  V6 via arrays that join the top's M7 pins to the partition's M6 pins, and leaves the drop inside a
  partition to its level. It gives VDD 0.737% and VSS 0.689% at 909 ps, and 0.770% and 0.720% at 870 ps.
  The chip's grid above the M7 pins is not part of either figure.
* The placed total over all levels is 135,638 cells at 909 ps and 136,242 at 870 ps (sign-off's placed
  cells of release 2.2), 15% above the estimate of 118,000, at six lanes, the fewest accepted. Nothing is
  added or removed to reach a size. The specification gives the sizes of each level (section Levels and
  units).
