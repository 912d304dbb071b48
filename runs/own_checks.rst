Own checks
==========

These checks cover what sign-off does not measure: unknown control outputs after reset, the scan
chains, the SLVT share, idle power, the IR drop of the levels added together and flat timing across the
hierarchy. Each is a make target in ``tools/checks.mk`` and exits non-zero on a miss. The netlist checks
take ``STAGE=placed`` (the default: ``3_3_place_gp.v`` of each level, wires estimated from the placement)
or ``STAGE=final`` (``6_final.v`` and ``6_final.spef``).

Runs:

- placed: commit c713d3c, exported at 17:43 UTC into a scratch folder and placed there with ``make place``,
  then every target below except ``ir-sum``, from 18:23 to 20:46 UTC.
- routed: the working tree of 2026-12-20 at 19:20 UTC (commit 2d57cc1 and the changes then open), with
  the final netlists and parasitics of the engine (18:33), the line buffer (18:28) and the top (19:00)
  copied aside so that later runs of the flow could not change them under the checks.
- RTL: ``reset-x`` again on the working tree at 20:49 UTC (commit 8b242a1).
- release: the clean clone of commit ``2866c94``, every level built by make and signed off whole (run
  record "Second full pass"), then ``STAGE=final`` from 23:58 to 00:28 UTC and ``ir-sum`` at 00:45 on the
  three whole sign-off reports. These are the figures of record.

- release 1.0: the clean clone of commit ``7b92554`` (run record "Release 1.0"), ``make signoff``, which runs
  ``own-checks STAGE=final`` after the signed-off levels and the ECO checks at ``STAGE=eco`` after the ECO
  configurations. Its netlists at 909 ps are bit for bit those of the working build of 2026-12-21, on which
  the same checks ran from 04:30 to 06:30 UTC first.

- release 1.1: the clean clone of commit ``c967d4b`` (run record "Release 1.1"), ``make signoff``, with
  ``own-checks STAGE=final`` from 13:21 to 14:07 UTC and the ECO checks from 16:01 to 16:47 UTC. Its
  netlists at 909 ps give the same figures as release 1.0; ``top-ir`` now counts the partitions' via arrays.

- release 1.2: the clean clone of commit ``2cbb87a`` (run record "Release 1.2"), ``make signoff``, with
  ``own-checks STAGE=final`` from 23:56 UTC on 2026-12-21 to about 00:28 UTC and the ECO checks from 01:42
  to 02:16 UTC on 2026-12-22. Its partitions are those of release 1.1; its top has the clock offsets set on
  the global routes.

- release 1.3: the clean clone of commit ``b9934c2`` (run record "Release 1.3"), ``make signoff``, with
  ``own-checks STAGE=final`` from 15:35 to 16:03 UTC and the ECO checks from 16:52 to 17:18 UTC on
  2026-12-22. Its 909 ps revision is release 1.2's to the digit; its ECO rounds use the new timer, and
  ``bench-netlist`` runs among the own checks.

The figures below name the run they come from. Slacks in ps, power in mW.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 32

   * - target
     - what it reads
     - time
     - result
   * - ``reset-x``
     - the RTL of ``designs/pitaya_top.json``, ``tests/reset_x_tb.sv``
     - 1 s
     - PASS (release 1.0 and 2866c94); FAIL on the first two runs
   * - ``reset-x-netlist``
     - the netlists of STAGE, the same testbench
     - 2 s
     - PASS at 909 and 870 ps (releases 1.0 to 1.3); FAIL on the first two runs, ``ref*_last`` and ``scan_out``
       unknown
   * - ``scan-shift``
     - the netlists of STAGE, ``tests/scan_shift_tb.sv``
     - 5 s
     - PASS, twelve chains (every run, both revisions of releases 1.0 to 1.3)
   * - ``slvt-share``
     - the netlists of STAGE
     - 1 s
     - PASS, 10.9% at 909 ps and 11.0% at 870 ps (release 1.3); 11.1% at 870 ps (releases 1.1 and 1.2; 11.0% at 870 ps in release 1.0); 13.5% (2866c94); 9.0% placed, 9.8% routed in
       the first runs
   * - ``idle-power``
     - the netlists and parasitics of STAGE, the testbench's idle and workload runs
     - 19 min placed, 22 min routed
     - PASS, 8.8% at both clocks (releases 1.2 and 1.3); 8.9% (releases 1.0 and 1.1); 9.2% (2866c94); FAIL, 17.9% placed and 21.1% routed in the
       first runs
   * - ``ir-sum``
     - ``build/signoff/LEVEL/report.json`` of the three levels
     - 1 s
     - PASS, VDD 1.521% and VSS 1.372% at 909 ps, 1.573% and 1.417% at 870 ps, on the top's own drop
       (releases 1.2 and 1.3); VDD 1.515% and VSS 1.362% at 909 ps, 1.567% and 1.407% at 870 ps (release 1.1); VDD 1.506% and VSS 1.353% at 909 ps, 1.558% and 1.397% at 870 ps (release 1.0); VDD 1.624%, VSS 1.620% on sign-off's top figure (2866c94); FAIL before, no top report
   * - ``floorplan-routed``
     - the routed DEF of each level
     - 10 s
     - PASS (releases 1.0 to 1.3); FAIL on the routed databases of 2866c94 (utilisation 52.46% and 47.19%)
   * - ``top-ir``
     - the routed top, ``top_cells.tsv`` from ``idle-power``
     - 30 s
     - PASS, VDD 0.762% and VSS 0.601% at 909 ps, 0.796% and 0.628% at 870 ps, with the partitions' via
       arrays (releases 1.2 and 1.3); 0.756% and 0.592%, 0.790% and 0.618% (release 1.1); 0.747% and 0.583%, 0.780% and 0.609% without them (release 1.0); FAIL with
       engine 0 as a point load, 1.201%
   * - ``flat-timing``
     - the netlists and parasitics of STAGE, ``constraints/pitaya_top.sdc``
     - 6 min placed, 11 to 13 min routed
     - PASS in every mode and corner at 909 ps (+17.48 / +13.61) and 870 ps (+8.69 / +13.99) (release
       1.3); +14.84 / +13.99 at 870 ps (release 1.2); +19.36 / +13.61 and +17.86 / +13.99 (release 1.1); FAIL at 870 ps, -0.25 setup in func (release 1.0); FAIL -0.4 routed in the first runs
   * - ``bench-netlist``
     - every level's netlist of STAGE linked, ``tb/pitaya_tb.sv``, runs wide and small422
     - 35 s
     - PASS at 909 and 870 ps (release 1.3; wide with the five-row 4:2:0 picture); PASS on release 1.2's
       netlists with the three-row case (run record "Full-width and 4:2:2 4x4 runs")

Floorplan on the routed databases
---------------------------------

``check-floorplan-LEVEL-routed`` runs ``scripts/check_floorplan.tcl`` on a level's routed DEF, where it
holds utilisation within 1 point of the specification's target (54% engine, 46% line buffer), and
``floorplan-routed`` runs it for every level. At global placement the figure is printed and not judged. It
fails on the release run of ``2866c94`` (52.46% and 47.19%) and passes on the closure at the outline
(54.04% and 45.92%), as its run record shows. On the routed top, placed with engines 97.86 um apart, it
failed on two channels of 12.012 um; the engines are now spaced by whole tracks.

The top's own drop
------------------

``top-ir`` (``scripts/top_ir.tcl``, OpenROAD's drop analysis) reads the routed top, gives each of the top's
own cells its workload power, which ``idle-power`` writes (``top_cells.tsv``), feeds each net over its M7
pins and holds the worst drop to the top's 1%. A partition's current enters through its via stacks all over
its area, so the drop inside it is left to its own level, where sign-off judges it. The drop in the via
arrays that carry that current from the top's M7 pins onto the partition's M6 pins is the top's: each
partition's current at the power of its own sign-off run (``scripts/partition_power.py``), over the V6 cuts
inside its outline (6,720 for an engine, 12,096 for the line buffer, 8.2 ohm each), adds to the worst drop
of the top's own cells, which bounds the two together. Until 2026-12-21 the check drew nothing for the
partitions; the term adds about 0.065 mV (0.009%). Each layer's resistance a square
is the platform's figure a micron of minimum-width wire times that width (M1 1.268, M7 0.401 ohm), and a
cut's the platform's via figure. ``ir-sum`` adds the worst partition's sign-off drop to this figure.

On the routed top of the closure at the outline (working build, STAGE=final)::

    top_ir: 15560 cells drawing 6.32 mW
    top_ir: PASS VDD 0.747% (5.23 mV) at FILLER_639_3288 (178.2540, 173.0700), limit 1%
    top_ir: PASS VSS 0.583% (4.08 mV) at clkbuf_2_1_0_u_dispatch_u_cg_queue_gated_clk (169.8300, 177.1200), limit 1%

With engine 0's power drawn at one point as sign-off draws it (``TOP_IR_POINT_LOADS="u_engine0 0.0363"``)
it fails with sign-off's figure::

    top_ir: u_engine0 draws 36.3 mW at one point
    top_ir: FAIL VDD 1.201% (8.41 mV) at u_engine0 (87.3780, 44.0610), limit 1%

The via term was seen to fail in the working build at STAGE=eco (2026-12-21): with an engine given 10 W,
``u_engine0 VDD 14285.7 mA through 6720 V6 cuts, 17.4320 mV`` and ``FAIL VDD 3.271%``; and with no sign-off
report of a partition the check stops (``partition_power: no sign-off report for pitaya_engine``). With the
partitions' ECO sign-off power (engine 37.1 mW, line buffer 63.1 mW) it read::

    top_ir: u_engine0 VDD 53.0 mA through 6720 V6 cuts, 0.0647 mV
    top_ir: u_linebuf VDD 90.2 mA through 12096 V6 cuts, 0.0611 mV
    top_ir: PASS VDD 0.790% (5.53 mV, with 0.0647 mV in a partition's vias) at FILLER_639_3288 (178.2540, 173.0700), limit 1%

Four-state reset
----------------

``tests/reset_x_tb.sv`` runs the top in the simulator's four states from power-up. Both resets fall
together for 8 cycles, then the core reset alone and then the register reset alone, each for 8 cycles
with 64 idle cycles, a register write, two register reads and a NOP command around them. Data inputs are
unknown whenever their valid is low. From the sixth edge of the power-up reset on, every clk edge (both
edges, because clk_reg is a pulse in the clk high phase) is checked for an unknown ``cmd_ready``,
``rec*_ready``, ``ref*_valid``, ``ref*_last``, ``chr*_valid``, ``chr*_last``, AXI4-Lite ready and valid
outputs, ``s_axil_phase`` and ``scan_out``: 852 edges. On netlists the kit's cell models are used, with
copies for the LVT and SLVT names, and 10 ps from clock to flop output so that registers behind a clock
gate or a clock buffer do not race their data in a zero-delay run.

Both runs fail on the same two outputs::

    ERROR ref*_last unknown at 852 edges from 5.454 ns
    ERROR scan_out unknown at 852 edges from 5.454 ns      (netlists only, bits 9 to 0)

- ``ref_last`` is bit 160 of the head entry of ``ref_builder``'s output queue, which has no reset, so it
  stays unknown until the first block. With ``ref_last`` ANDed with ``head_valid`` in a scratch copy of
  c713d3c the RTL run passed (``checked 852 clk edges, 0 unknown control outputs``), and so does
  commit 8b242a1, which qualifies it the same way. The netlists of both runs predate that change.
- ``scan_out`` is the last flop of each chain while ``scan_en`` is low, and the chains of the engines and
  the line buffer end on flops without a reset. The two top chains happen to end on reset flops.

Every other control output is known at every edge after the resets, also through each reset alone.

In the release run both checks pass (``checked 852 clk edges, 0 unknown control outputs``). The engines
qualify ``ref_last`` with the output queue's valid, and every ``scan_out`` passes an AND gate with
``test_mode`` (DR-18).

Seen to fail on a bad input: the passing scratch copy with the reset of ``bvalid_q`` taken out of
``pitaya_regs`` gave ``s_axil_bvalid`` unknown from 5.454 ns, the AXI4-Lite ready outputs unknown from
9.999 ns and ``ERROR the write to 008 got no response``, then ``RESET-X FAIL``, exit 1.

Scan shift
----------

``tests/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and shifts a pseudo-random pattern
into every chain at 100 MHz, with all other inputs floating. Flops start unknown, so a chain's length is
the number of shifts until its output first shows a known value, and from then on the output must repeat
the input that many shifts later, inverted when the length is odd (SDFH has only QN). ``scan_shift.py``
then holds the two chains of each partition instance and of the top to the number of scan flops in that
level's netlist. It runs each partition alone and the top with the partitions' netlists linked in.

.. list-table::
   :header-rows: 1

   * - chains
     - instance
     - placed, c713d3c
     - routed, 19:20
   * - 0 1, 2 3, 4 5, 6 7
     - u_engine0 to u_engine3
     - 2,650 + 2,651 of 5,301
     - 2,650 + 2,651 of 5,301
   * - 8 9
     - u_linebuf
     - 225 + 225 of 450
     - 225 + 225 of 450
   * - 10 11
     - top (clk, clk_reg)
     - 2,910 + 91 of 3,001
     - 2,797 + 92 of 2,889

All twelve chains shift through every scan flop, with the inversion their lengths give, 128 or more bits
compared in each. Icarus Verilog gave the same lengths for the placed engine in 9 minutes, against 1 s in
the simulator, and is not used.

Seen to fail on a bad input: the placed engine netlist with the ``SI`` of one flop left open gave
``ERROR chain 1: no known value at scan_out after 5429 shifts`` and ``2650 + none 5301 MISMATCH``,
exit 1.

SLVT share
----------

Standard cells by threshold in each netlist (taps, fill and decap left out), and over the whole design
with each partition counted once for each of its instances in the top.

.. list-table::
   :header-rows: 1

   * - netlist
     - placed cells
     - placed SLVT
     - routed cells
     - routed SLVT
   * - pitaya_top
     - 16,795
     - 2.6%
     - 16,819
     - 6.1%
   * - pitaya_engine
     - 31,203
     - 10.2%
     - 32,375
     - 10.7%
   * - pitaya_linebuf
     - 3,638
     - 0.0%
     - 5,221
     - 0.1%
   * - 4 engines, line buffer and top
     - 145,245
     - 9.0%
     - 151,540
     - 9.8%

Every level is under the 35% limit and under the 25% planned. Seen to fail on a bad input: the placed
engine netlist with every RVT cell renamed to SLVT gave 79.8% for the engine and 68.9% for the design,
``FAIL above 35%``, exit 1.

Idle power
----------

The figure rests on a gate-level run, not on RTL activity. Each bench run (``+test=workload`` and
``+test=idle``) is simulated twice on the netlists of STAGE with the kit's cell models, registers
starting from random values: once to check ``BENCH PASS`` and read the window that the bench prints
(``workload_start_ns`` to ``workload_end_ns``, 25.9 to 19,339.9 ns, and ``idle_start_ns`` to
``idle_end_ns``, 4,039.6 to 5,857.1 ns), then again with a second top (``tests/power_window.sv``) that
dumps every net from the start of the window and ends the run at its end. OpenSTA reads the dump at the
typical corner with the level's parasitics and the func constraints. Standard-cell power is the
sequential, combinational and clock groups; macros are left out. Every pin of the design was annotated
from the dump in both runs.

.. list-table::
   :header-rows: 1

   * - run
     - workload
     - idle
     - idle / workload
   * - placed, c713d3c, no clock tree
     - 26.75 (sequential 19.2, clock 4.33)
     - 4.78 (sequential 4.15)
     - 17.9%
   * - routed, 19:20, clock tree and extracted wires
     - 32.44 (sequential 19.04, clock 9.83)
     - 6.86 (sequential 4.00, clock 2.18)
     - 21.1%
   * - release, storage clock gates
     - 32.44 (sequential 18.63, clock 9.93)
     - 2.98 (sequential 0.95, clock 1.06)
     - 9.2%

In the release run the top's dispatch queues and channel registers have clock gates of their own (DR-17),
and idle power is 9.2% of full load. Before them it was above the 15% limit, almost all the top's own
flops, which ran on the free clock: about 3,000 scan flops at 1.38 uW each at the typical corner, 1,713 of them in dispatch and
1,408 of those in its command queues, plus the top's clock tree in the routed run. The engines and the
line buffer draw little more than leakage while their gates are closed.

Without a tree, each clock gate drives all its registers alone, at about 19 ns of slew. The timer caps a
pin's activity at one transition per slew, so the first placed run read 2.2 GHz of gated clock as
63 MHz and gave 8.42 for the workload and 57% for idle. The script now gives the clock pins the
sign-off limit on clock slew (60 ps) when there is no tree. The placed figure still lacks the clock
buffers, and the top's clock net, driven by a port, is counted nowhere; it is an estimate until the
routed figure replaces it. The routed run's parasitics come from extraction of each level, and the SRAMs
are typical-only models.

Seen to fail on bad inputs: a dump log without the window line (``has no power window, so the dump may
cover the whole run``), an annotation of 92% (``only 92.0% of the pins have simulated activity in
workload``), and the real figures against the 15% limit, each exit 1.

IR drop over the levels
-----------------------

``ir_sum.py`` takes the drop of each supply net from the items ``drop/VDD`` and ``drop/VSS`` of the ir
check in each level's sign-off report, adds the worst partition's to the top's for each rail, and holds
the sum to 2%. A missing report, an early report, a report without the ir check, a drop item without a
figure or a rail that one level does not report fails it.

At 20:00 the engine (19:28, VDD 0.759%, VSS 0.770%) and the line buffer (18:52, VDD 0.211%, VSS 0.212%)
have whole sign-off runs, and the top's run of 19:07 left ir out, so the check stops there::

    ir_sum: build/signoff/pitaya_top/report.json has no ir check (not run: lock, design, ... ir, drc, ...)

The engine's 0.770% on VSS leaves the top 1.230% on that rail.

In the release run all three levels have whole sign-off runs with ir (``make ir-sum``, 00:45 UTC)::

    rail          pitaya_top   pitaya_engine  pitaya_linebuf       sum   limit
    VDD               0.705%          0.759%          0.918%    1.624%   2.00% ok
    VSS               0.722%          0.770%          0.898%    1.620%   2.00% ok

The line buffer's drop rose from 0.21% to 0.92% of its own 1% once its own bench gave its activity: the
random run keeps all eight banks busy in most cycles, which the engines never do.

On reports made in a scratch folder from the line buffer's, with the line buffer's real figures:

.. list-table::
   :header-rows: 1

   * - top VDD / VSS
     - engine VDD / VSS
     - result
   * - 1.2 / 0.7
     - 0.9 / 0.6
     - FAIL, VDD 2.100%
   * - 1.2 / 0.7
     - 0.5 / none
     - FAIL, VSS has no figure in pitaya_engine
   * - VDD "not in one piece"
     - 0.9 / 0.6
     - FAIL, drop/VDD has no figure
   * - 0.8 / 0.75
     - 0.9 / 0.6
     - PASS, VDD 1.700%, VSS 1.350%

Flat timing
-----------

One OpenSTA session for each mode and corner reads the three netlists, links the top with the four
engine instances and the line buffer, reads the top's parasitics and each instance's with ``read_spef
-path``, and then the top's SDC with ``SIGNOFF_MODE`` set. The slow corner is timed for setup and hold,
the fast one for hold. A warning while linking, reading parasitics or constraints, or from
``check_setup`` fails the session, as does a negative slack. Placed levels get wires estimated from the
placement by OpenROAD and no clock tree, and the log says so (``no extracted parasitics, wires
estimated from the placement``).

The sessions read the SDCs as sign-off does. Up to release 2.0 the session lifted the case analysis on
``test_mode`` (and on ``scan_en`` in shift) in the test modes, because the timer passed no clock through a
clock gate whose test enable was held at 1 and 39,135 endpoints were left unclocked. From release 2.1 the
SDCs time both as inputs in the test modes (run record Two defects and the test-mode constraints), and the
session reads them unchanged.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - placed, c713d3c
     - routed, 19:20
     - release
   * - func, slow, setup
     - -687.8 / -1,652.1
     - -0.4 / -0.4
     - +12.2
   * - func, slow, hold
     - +18.0
     - +35.6
     - +37.9
   * - func, fast, hold
     - -4.6 / -20.7
     - +11.1
     - +12.8
   * - shift, slow, setup and hold
     - +4,018.5, +18.0
     - +4,080.8, +26.1
     - +3,960.8, +30.8
   * - shift, fast, hold
     - -4.6 / -20.7
     - +10.8
     - +8.6
   * - capture, slow, setup and hold
     - +4,018.5, +18.0
     - +4,080.8, +26.1
     - +3,960.8, +30.8
   * - capture, fast, hold
     - -4.6 / -20.7
     - +10.8
     - +8.6

Placed, the worst setup path is ``u_strip.enable_copy[1]`` to ``rec1_ready``, where an INVxp33 drives
35.6 fF with 1.6 ns of slew, and the worst hold paths end at the register files' ``raddr_in`` with
50 ps of hold; neither repair nor hold buffers exist at global placement. Routed, one port path misses::

    Startpoint: chr3_ready (input port clocked by clk)
    Endpoint: u_engine3/u_pred.chr_last$_DFFE_PP_
                          479.5  479.5   clock network delay (propagated)
                          410.0  889.5 v input external delay
         1    0.5   10.5   30.3  922.7 v hold6671/Y (BUFx2_ASAP7_75t_R)
         1    0.6   10.6   28.1  950.8 v hold8330/Y (BUFx2_ASAP7_75t_R)
                          407.5 1316.5   clock network delay (propagated)
                                 -0.4   slack (VIOLATED)

The input delay counts from the mean register arrival of the die (479.5), while engine 3's registers are
clocked 72 ps earlier, and two hold buffers on the port take 58 ps.

In the release run no path misses. The worst setup path at SS in func is ``chr1_ready`` into
``u_engine1/u_pred.chr_data[37]`` (+12.2), which sign-off reads at +15.0 through the engine's view. The first try of that run read the top's parasitics with 40 warnings (``FAIL parasitics of
top gave 40 warnings``): the nets of the scan outputs had lost the ports' names behind the new output
buffers, and the script stopped it as it should. The top was built again with the names kept.

Seen to fail on bad inputs: the top placed at 17:04 linked with the engine placed at 17:34, whose
``chr_data`` was 80 bits wide against the top's 60, gave ``FAIL link gave 4 warnings``, ``FAIL
parasitics of top gave 400 warnings`` and 320 unconstrained ``chr*_data`` outputs; and the negative
slacks above, each exit 1.

In CI
-----

``reset-x`` runs on the RTL alone in about a second, and belongs in CI. ``reset-x-netlist``,
``scan-shift`` and ``slvt-share`` take about 8 s together once every level is placed, so they fit after
the placement of all three levels in CI. ``flat-timing`` (6 to 13 min), ``idle-power`` (about 20 min)
and ``ir-sum`` (which needs whole sign-off runs) belong to ``make signoff``.

Not checked
-----------

- The placed power figure has no clock tree. Neither power run covers the raised clock of 870 ps.
- Flat timing reads one set of parasitics for both corners, as ASAP7 has one set of rules.
- The reset run does not check data outputs, and covers one NOP command and three register accesses.
