ECO to 870 ps
=============

The ECO to 1.15 GHz starts from the signed-off databases of the release run (commit ``2866c94``, run record
"Second full pass"). Before any round we timed those databases at 870 ps, to see what the rounds have to
recover. Nothing was changed in them.

Runs, 2026-12-21 00:48 to 01:05 UTC:

- each level: ``signoff run --only slack,electrical`` (the top also ``clocks``) on a scratch copy of its
  configuration whose func mode passes ``CLK_PERIOD = 870`` to the constraints, which then scale the port
  delays and the setup uncertainty with the period;
- flat: ``make flat-timing STAGE=final FLAT_MODES=func CLK_PERIOD=870`` on the three routed netlists.

Slacks in ps at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1

   * - run
     - setup at 909
     - setup at 870
     - hold at 870
     - worst path at 870
   * - pitaya_engine
     - +19.6
     - +1.3
     - +9.9
     - inside the engine
   * - pitaya_linebuf
     - +61.0
     - +33.2
     - +13.5
     -
   * - pitaya_top, partitions by their views
     - +14.1
     - -5.7 (3 endpoints, -12.9 in all)
     - +0.6
     - ``ref2_ready`` into ``u_engine2/ref_ready``
   * - pitaya_top, minimum period of the engine's view
     -
     - -6.3 (4 engine clock pins)
     -
     - the engine's slowest internal path, as its view gives it
   * - flat, func
     - +12.2
     - -7.6 (-76.2 in all)
     - +12.8
     - ``chr1_ready`` into ``u_engine1/u_pred.chr_data[37]``

The flat run's three failing endpoint groups are the engines' ``chr_ready`` and ``ref_ready`` inputs into
their output registers (-7.6 and -6.8) and one path inside engine 1, ``u_pred.alpha[8]`` into a lane
product (-4.3), which the engine alone reads at +1.3: under the top's 500 ps tree the 5% derate costs the
engine's internal paths about 5 ps more than it does alone.

So the rounds must find about 10 ps in the engine, on its ready inputs and on the CCLM predictor's product
paths, with some margin for the flat view. The line buffer needs nothing. Setup at 870 is the only miss found:
electrical passes at every level. The idle-power ratio does not depend on the period to first order, the
dynamic power and with it the IR drop rise by about 4.5%, and the ECO's swaps will move the SLVT share; none
of these was measured at 870 ps.

The rounds
----------

``make eco-pitaya_top`` (``tools/eco.mk``) on the release databases, 2026-12-21 between 01:00 and 01:52 UTC,
8 threads. Each round reads its level's signed-off database at 870 ps with the ECO's constraints, repairs
setup by sizing and threshold swaps, and routes again only what changed (``eco/timing_round.tcl``). Slacks
are the round's own, on its extracted wires:

.. list-table::
   :header-rows: 1

   * - level
     - margin
     - setup before / after
     - hold at FF after
     - cells resized
     - router
   * - pitaya_engine
     - 25 ps
     - -6.3 / +11.6
     - +7.4
     - 189 (0.53%)
     - clean
   * - pitaya_linebuf
     - 15 ps
     - +27.2 / +27.2
     - +13.3
     - none
     - not run
   * - pitaya_top, on the engine's ECO views
     - 15 ps
     - -2.9 / +5.1
     - +12.4
     - 11 (0.05%)
     - clean

The line buffer meets 870 ps as signed off, so it has no ECO database: sign-off refused its unchanged ECO
layout as a frozen start equal to the final layout, and its ECO configuration now signs off the signed-off
layout at 870 ps.

What the first tries taught:

- The engine's first sign-off at 870 ps failed ``sdc``: the constraints scale the setup uncertainty with
  the period, which put it at 26.1 ps against the 27.3 ps of the signed-off limits that the ECO
  configuration then included. The ECO's constraints (``constraints/LEVEL_eco.sdc``) kept it at the
  signed-off figure, and called the specification's figure absolute, which it is not: it is 3% of the
  period. The second attempt below gives each ECO configuration limits of its own at 870 ps and uses 26.1 ps. The same run failed ``power``, whose
  bench ran clk at 909 ps; the ECO configurations pass the workload run its period.
- The engine's margin went from 15 to 25 ps for its ready inputs, which flat timing had read short. The
  flat runs that showed -8.6 and -8.8 ps after the two rounds had read the top's signed-off netlist, a
  fault of the own checks at ``STAGE=eco`` that was then fixed, so the higher margin was chosen on a wrong
  reading. It costs 69 more resized cells and no check fails on it.

Sign-off at 870 ps
------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS / hold FF
     - failed
   * - pitaya_engine_eco
     - PASS, 28 checks, frozen included (189 resized, 24 of them moved, 415 nets routed again)
     - +11.8 / +10.3
     -
   * - pitaya_linebuf_eco
     - PASS, 27 checks
     - +33.2 / +13.5
     -
   * - pitaya_top_eco
     - FAIL
     - setup passes / -2.0
     - sdc (port delays), slack (hold), lvs and drc (fill cells of the GDS)

The top's ECO run (02:15 to 03:02 UTC) passed frozen (11 resized), equiv, rtl, electrical, clocks,
crossings, power, ir and levels, and failed four checks::

    fail hold/func/FF: -0.001986 ns (at least 0), ref0_ready to u_engine0/ref_ready
    fail gds/cells: 45728 cells differ between the GDS and the database: FILLER_1001_3194
        (DECAPx6_ASAP7_75t_SL) is not at its place in the GDS, ...
    fail input_delay/func: chr0_ready, chr1_ready, chr2_ready and 5 more: [0, 0.392] ns against the mean
        clock arrival at SS (min at most 0, max at least 0.409)
    fail rule/ACTIVE.S.2A: 7877 of 'Min. horizontal spacing between ACTIVE layers ...' at (186.76, 352.27)
        in pitaya_top, ...

DRC repeats the fill-cell finding of LVS, and its spacing and latch-up markers lie in the top's own logic
north of the line buffer, where the round resized cells. The fill cells of the ECO's GDS are not where its
database has them; why is not yet known. Its setup passes at 870 ps on the partitions' views.

Own checks at 870 ps (``STAGE=eco``, 02:12 to 02:55 UTC). Flat timing and idle power were run again each
in a folder of their own, after two runs had written into one folder at the same time; the figures below
are from the clean runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - instances changed against the signed-off layout
     - PASS, engine 0.53%, top 0.05% (limit 3%)
   * - SLVT share
     - PASS, 13.7% (13.5% signed off)
   * - four-state reset, scan shift
     - PASS
   * - flat timing, func
     - FAIL, setup -2.3 ps at SS on ``chr2_ready`` into ``u_engine2/u_pred.chr_data[37]`` (-3.8 in all); hold
       +12.8 at FF; shift and capture pass (hold +7.2 at FF)
   * - idle standard-cell power, bench at 870 ps
     - PASS, 9.2% of full load (3.103 of 33.893 mW, TT)
   * - IR drop added
     - not run, the top's ECO run has no passing report

Second attempt, on the databases of the outline closure
-------------------------------------------------------

The closure at the outline (run record of that name) rebuilt every level, so the ECO started again from
its databases. Against the first attempt:

- Each ECO configuration includes a limits file of its own (``signoff/LEVEL_eco.limits.toml``), equal to
  the signed-off one but for the raised figures: clk 870 ps, clk_reg 1,740 ps, setup uncertainty 3% of the
  period (26.1 ps and 52.2 ps), cmd 435, rec 348, ref and chr 391 ps. ``make eco-configs-check`` compares
  the two in CI. This settles the port delays: the constraints' 392 ps on ref and chr lie within 391.
- The round repairs hold after setup, with buffers and a 5 ps margin.
- The top's ECO GDS had its RVT and SLVT cells away from their places because the top's ECO run gave the
  partitions' views as lists on make's command line, which replaced the platform's LEFs of those cells.
  The merge log showed it in 127 warnings (``Macro not found in LEF file: DECAPx6_ASAP7_75t_SL - creating
  dummy macro``), which the signed-off merge does not have. The top's configuration now picks the views and
  GDS by folder and variant, and the second top's merge log has no such warning.

Rounds on the working build, 2026-12-21 04:00 to 05:12 UTC (the line buffer has no round: it meets 870 ps
as signed off):

.. list-table::
   :header-rows: 1

   * - level
     - at 870 ps before the round, setup / hold
     - after setup repair
     - after hold repair
     - instances changed
   * - pitaya_engine
     - -6.4 (tns -11.9) / +7.8
     - +14.6 / +8.4
     - +14.6 / +13.7
     - 208 of 36,162 (0.58%), 615 nets routed again
   * - pitaya_top
     - +9.4 / +17.1
     - +9.4 / +17.1
     - +9.4 / +17.1
     - 6 of 22,047 (0.03%), 12 nets routed again

Whole sign-off runs of the ECO configurations on those databases:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS / hold FF
   * - pitaya_engine_eco
     - PASS, 28 checks, frozen included
     - +14.0 / +13.6
   * - pitaya_linebuf_eco
     - PASS, 27 checks
     - +40.2 / +11.6
   * - pitaya_top_eco
     - OPEN, 29 passed; ir open as a tool row (1.23%)
     - +6.1 / +14.2

The top's ECO run passes slack, sdc, lvs and drc, which the first attempt failed. Its ir item reads the
partition-centre figure of the outline closure (run record of that name), 1.23% at the engines' centres,
and stands in ``signoff/pending`` with the own check ``top-ir`` in its place.

Own checks at 870 ps on those databases (working build, 05:54 to 06:31 UTC): the share of changed
instances passes (engine 0.58%, top 0.03%), as do SLVT (11.0%), the four-state reset, scan shift, idle
power (8.9%, 3.00 of 33.77 mW) and the IR sum (VDD 1.56%, VSS 1.40%, with the top's own drop). Flat timing
misses setup by 0.25 ps::

    flat_timing: FAIL func    slow  setup WNS     -0.25 ps  TNS       -0.25 ps

on ``ref3_ready`` into ``u_engine3/u_ref.entry[2][124]``. The input delay counts from the top's mean
register arrival, 505 ps into the tree at SS, and the 5% derate on that unshared path is more than the
engine's own sign-off sees. A third attempt raised the engine's margin from 25 to 35 ps (a trial at 4
threads, not kept): 151 instances changed, the round again ended at +14.6 ps on ``cmd_valid`` into
``u_ctrl.command_head[13]``, and flat timing read -0.49 ps on the same port. A wider margin does not reach
the ready inputs, since the repair stops on a port path that sizing cannot mend.

Fourth attempt: the top's port buffers
--------------------------------------

Flat timing and the top's own timing were set side by side on the release's ECO databases (commit
``7b92554``; working build, 2026-12-21 09:05 to 09:15 UTC, sessions at 4 threads on the
top's ``eco_start.odb`` with the partitions' ECO views, and on the flat netlists):

- The flat run reads every input into the engines 13.4 to 14.4 ps shorter than the top does on the views:
  ``ref0`` to ``ref3_ready`` 14.4 ps each, ``chr0`` to ``chr3_ready`` 13.4 to 13.6 ps, ``rec0_valid`` 14.1 ps
  (``ref3_ready`` +14.2 against -0.25, ``rec0_valid`` +17.0 against +2.9). The budgets count from the mean
  register arrival, and the flat netlist's mean takes in the partitions' registers: 505.0 ps against the
  top's own 491.7 ps at SS.
- The top's part of ``ref3_ready`` is the port and its buffer, ``input760``, an RVT ``BUFx4`` that takes
  49.7 ps to drive 4.2 fF; with the port the strip takes 56.6 ps, against the 40 ps that the engine's
  constraints leave the top for it. Of the eight ready inputs, five had RVT ``BUFx2`` or ``BUFx4`` port
  buffers (strips of 45 to 54 ps); the three that the base flow had sized to SLVT ``BUFx6f`` took 17 to
  23 ps.
- The repair does not size port buffers. With the top's round repeated at a 30 ps margin, and again with
  an area weight of 20 per period, ``u_engine3/ref_ready`` stayed the worst endpoint at +14.2 ps and
  ``input760`` kept its RVT ``BUFx4``; four other cells were resized. Sized by hand in the same session,
  ``input760`` gave +33.0 ps as SLVT ``BUFx4`` and +42.6 ps as SLVT ``BUFx6f``.

So the round now sizes port buffers itself (``eco/port_buffers.tcl``, called from ``eco/timing_round.tcl``):
each buffer that an input port drives alone, on a port with less setup slack than the level's
``ECO_PORT_MARGIN``, gets the buffer among those the round may use that leaves the port's worst path the most
slack. The top's margin is 30 ps, its round margin of 15 ps and the 14.4 ps by which flat timing reads these
inputs shorter. The engine's round is unchanged.

The top's round in the working build (2026-12-21, ended 09:15 UTC, 8 threads, on the release's
databases):

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
     - worst setup path
   * - start at 870 ps
     - +9.4
     - +17.1
     - ``ref3_ready`` to ``u_engine3/ref_ready``
   * - after 9 port buffers
     - +11.5
     - +17.1
     - ``u_engine3/lb_req_data[83]`` to ``u_channel.req_data_q[83]``
   * - after setup and hold repair, and after routing
     - +33.3
     - +17.1
     - ``u_channel.req_valid_q`` to ``u_linebuf/req_valid``

The nine port buffers: ``chr0``, ``chr2`` and ``chr3_ready`` from RVT ``BUFx2`` to SLVT ``BUFx12f`` (+18 to
+20 ps to +55 to +57 ps), ``rec0`` to ``rec2_valid`` to SLVT ``BUFx6f`` and ``rec3_valid`` to SLVT
``BUFx12f`` (+12 to +22 to +48 to +51), ``ref0_ready`` and ``ref3_ready`` from RVT ``BUFx4`` to SLVT
``BUFx6f`` (+18.4 to +44.3, +9.4 to +37.8). 19 of 22,048 instances changed (0.09%), 38 nets routed again.

Flat timing at 870 ps on those databases (``make flat-timing STAGE=eco``, 09:16 to 09:27 UTC) passes in every
mode::

    flat_timing: PASS func    slow  setup WNS     17.86 ps  TNS        0.00 ps
    flat_timing: PASS func    fast  hold  WNS     13.99 ps  TNS        0.00 ps

Its worst setup path is now inside engine 0, ``u_pred.alpha[6]`` into a lane product (+17.9 ps); ``ref3_ready``
went from -0.25 to +27.95 ps, and every ready input and ``rec0_valid`` now keeps +28 to +47 ps
(a second flat session on the same netlists, 09:52 UTC).

A whole sign-off of ``pitaya_top_eco`` on that database (09:16 to 09:47 UTC, 8 threads, ``--record``): SIGNOFF
OPEN, 29 passed, with ``ir`` open as before (1.2311%, the ``tool:`` row); setup +34.5 ps at SS (was +6.1),
hold +14.2 ps at FF, frozen, lvs and drc pass. The record item had nothing to compare, since this run wrote
the figures to ``runs/signoff.csv``. The ECO's own checks on the same databases (09:28 to 09:51 UTC, 6
threads) all pass: four-state reset on the netlists, scan shift of the twelve chains, SLVT 11.1%, idle power
8.9% (2.995 of 33.769 mW), changed instances engine 0.58% and top 0.09%, and the IR
sum VDD 1.558%, VSS 1.397% (the top's own VDD 0.780%, VSS 0.609%).

The round's timer against sign-off
----------------------------------

In release 1.2 the top's round ended at +29.0 ps setup and +17.2 ps hold in func, while sign-off read
+18.9 ps on ``chr2_ready`` (run record "Release 1.2", Weaknesses). The two were set side by side on the
release's ECO database of the top: a session of the round's timer, set up exactly as ``eco/timing_round.tcl``
sets it (working build, 2026-12-22 06:27 UTC), gave the logged +29.0 / +17.2 ps again and read
``chr2_ready`` at +30.1 ps, against sign-off's run of the release (00:57 to 01:42 UTC, its ``timing/func``
folder). The data path is the same in both to 0.1 ps: the port, 392 ps from the reference register, and
the RVT ``BUFx2`` port buffer ``input85``, 53.7 ps into 8.8 fF. Derates, uncertainty (26.1 ps), library
setup (144.6 ps) and every port delay as read are the same too. The clocks differ:

.. list-table:: ``chr2_ready`` into ``u_engine2/chr_ready``, setup at SS, ps
   :header-rows: 1

   * - 
     - round's timer
     - sign-off
   * - reference register of the port delays
     - ``u_strip.enable_copy[3]``
     - ``u_channel.req_data_q[99]``
   * - its clock arrival, late
     - 470.8
     - 493.9
   * - mean arrival of ``clk`` at the top's registers
     - 443.7
     - 460.5
   * - arrival at ``u_engine2/clk``, early
     - 250.3
     - 262.1
   * - slack
     - +30.1
     - +18.9

Three causes account for the gap, largest first:

- **Parasitics.** The round extracted its wires with the router's own extractor, and sign-off extracts
  them with OpenROAD's from the DEF, with the platform's rules and via resistances. The two agree on the
  total capacitance within 4%, but on the top's clock trunk, which runs on M7 over the partitions, the
  router's extraction gave 10 to 16% less coupling capacitance and 19 to 25% less wire delay
  (``clock_trunk_repeater4606`` to ``clock_root4607``: 15.0 against 19.9 ps). The tree reached the top's
  registers 17 ps early, and since the port budgets count from there, the reference moved 23 ps early
  against 12 ps at the engine's clock pin. Sign-off's SPEF alone, read into the round's timer, brought
  ``chr2_ready`` to +17.3 ps and the mean arrival to 460.6 ps.
- **The reference register.** Sign-off times each corner in a session of its own, and the SDC helper takes
  the register nearest that corner's mean. The round loads the slow and the fast corner together, and the
  helper then takes one register for both (``u_channel.responses[3].data[5]``, 2.2 ps off each mean). The
  inputs read 1.7 ps worse in setup at SS and 2.0 ps better in hold at SS. The slow corner's own register
  would have been 12.4 ps off at the fast corner, so one register cannot serve both.
- **scan_en.** The round ran with the layout flow's setting that leaves ``scan_en`` free in func, so that
  the base flow repairs hold on the shift paths. Sign-off holds it at 0 in func. The round's worst
  ``clk_reg`` setup path was therefore ``scan_en`` into ``u_regs.write_height[6]`` (+160.2 ps, where
  sign-off reads +175.0 ps on ``s_axil_wready``), and its worst hold a shift path into
  ``u_merge.picture_count[13]/SI``.

The fix changes the round's timer only. Its margins (15 ps setup, 30 ps at the top's ports, 5 ps hold) are
as before:

- The round writes a DEF of its database at both of its extractions and extracts it with OpenROAD
  (``eco/extract.tcl``, the open extractor set in ``ECO_EXTRACTOR`` in ``tools/eco.mk``). On the release
  database its SPEF equals sign-off's ``parasitics/SS.spef`` but for the date line.
- Before each step the round moves the port delays to the register nearest the mean of the corner that the
  step times (``use_reference``): the slow corner for setup reports, port buffers and setup repair, the
  fast one for hold repair and hold reports. The constraints are read back as they are before the database
  is written.
- ``tools/eco.mk`` runs the round, and the flow's final report after it, with ``FLOW_SCAN_FREE=0``, as the
  hand-off constraints already are.

Per path group in func, setup at SS and hold at FF, in ps. "Before" is release 1.2: the round's figures
from the timer session above, sign-off from its ECO run. "After" is the new round on the same start
(working build, round 2026-12-22 06:38 to 06:39 UTC) and a whole sign-off of its database (``signoff run
signoff/pitaya_top_eco.toml --out build/signoff/eco15_top_eco``, 06:44 to 07:53 UTC):

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - group
     - round before
     - sign-off before
     - round after
     - sign-off after
   * - ``clk`` setup
     - +29.0, ``u_channel.req_valid_q`` to ``u_linebuf/req_valid`` (``chr2_ready`` +30.1)
     - +18.9, ``chr2_ready`` to ``u_engine2/chr_ready``
     - +36.3, ``u_channel.req_valid_q`` to ``u_linebuf/req_valid``
     - +36.2, the same path
   * - ``clk_reg`` setup
     - +160.2, ``scan_en`` to ``u_regs.write_height[6]``
     - +175.0, ``u_regs.domain_rst_n`` to ``s_axil_wready``
     - +169.9, the same path as sign-off
     - +175.0, the same path
   * - resets (``set_max_delay``)
     - +741.8, ``rst_n`` to ``u_strip.u_sync_rst.first_stage``
     - +745.9, the same path
     - +746.0, the same path
     - +745.9, the same path
   * - ``clk`` hold
     - +17.2, ``u_merge.picture_count[15]`` to ``u_merge.picture_count[13]/SI``
     - +16.3, ``u_dispatch.main_fields[3]`` to ``u_dispatch.main_fields[4]/SI``
     - +16.3, the same path as sign-off
     - +16.3, the same path
   * - ``clk_reg`` hold
     - +18.4, ``u_regs.rdata_q[30]`` to ``u_regs.rdata_q[4]``
     - +16.0, ``u_merge.block_count[0][2]`` to ``u_regs.rdata_q[2]``
     - +18.1, ``u_regs.write_strobe[2]`` to ``u_regs.write_strobe[1]/SI``
     - +18.1, the same path

Hold at SS agrees as well (``chr0_ready`` into ``u_engine0``: +31.7 in the round, +31.8 in sign-off). Every
endpoint of the new database was compared too. Those within 60 ps of the limit in sign-off read within
0.7 ps in setup at SS and in hold at SS. In hold at FF, 1,123 of the 5,420 read worse by more than 0.2 ps,
up to 9.6 ps, and the AXI4-Lite inputs 32 ps worse. The causes are below. None of them touches a group's
worst path but ``clk_reg`` setup, and every one makes the round pessimistic near a limit.

What could not be removed:

- ``clk_reg`` setup stays 5.1 ps pessimistic. The port delays of the AXI4-Lite ports count from a register
  of the generated clock ``clk_reg``, and there the router's timer and sign-off's OpenSTA differ. For the
  outputs, OpenSTA takes the late delays of the reference register's clock after the divider gate and gives
  52.5 ps of reconvergence credit, where the router takes early delays and 60.4 ps. For the inputs, OpenSTA
  credits the clock path that the reference register shares with the capturing one (52.5 ps at SS), and
  the router does not: it reads the AXI4-Lite inputs 52 to 59 ps worse at SS and 32 to 40 ps worse at FF.
  Neither can be set in the round. Both err on the safe side, on ports that keep 50 ps or more in
  sign-off.
- The router times the inputs of a gate that carry one signal as switching together, and sign-off one by
  one. That reads some paths up to 16 ps worse in setup at SS and 11 ps worse in hold at FF, none of them
  a group's worst. A setting of the router takes this out (every other endpoint then within 0.5 ps); it
  belongs with the router's settings in ``tools/`` and is not changed here. In a trial round with it
  (not kept), the hold repair added 31 buffers in place of 51.
- At the fast corner the router leaves out the A-to-Y arcs of the RVT ``XOR2x1``, ``XOR2x2`` and
  ``XNOR2x2`` of the fast library, which sign-off times. Paths through them read up to 9.6 ps better in
  setup at FF (the ``u_merge`` counters, at 440 ps of slack) and up to 1.8 ps better in hold at FF, none
  near a limit.
- The flow's final report after the round (``final_timing``) still reads the router's own extraction and
  the shared reference register: +29.0 ps setup at the slow corner on the new database.

What the round now does differently. It starts at +9.2 ps on ``ref3_ready`` (+12.9 before) and sizes nine
port buffers, where the release sized eight: ``chr2_ready``'s ``input85`` now goes from RVT ``BUFx2`` to
SLVT ``BUFx12f`` (+19.0 to +56.0 ps), and ``rec0_valid``'s ``input270`` to SLVT ``BUFx12f`` in place of
``BUFx6f``. Setup repair then finds nothing under its margin. The hold repair inserts 51 buffers and resizes 2
cells, where the release resized 1: the router pads every hold endpoint that it judges narrow, even above
the 5 ps margin, and with sign-off's wires 88 endpoints on the dispatch queues and the register read data
fall under that mark at FF, against 2 before. The ECO share check (``make eco-share``) counts 51 added, 11
resized and 4 moved, 0.30% of the top's 21,763 instances (0.04% in the release).

That sign-off run ended SIGNOFF OPEN with 30 checks passed and ir alone open, as in the release (1.2311%,
8.62 mV, the ``tool:`` row of the top). Setup in func is +36.2 ps (+18.9 ps in release 1.2), so the
``chr2_ready`` weakness of release 1.2 is gone from this database; hold is +8.485 ps, on the shift path from
``s_axil_awaddr`` into ``u_regs`` at FF, as before. Clock insertion 474.7 ps, skew 41.6 ps, port skew 17.4 ps,
15,332 placed cells. Its frozen check counts 51 cells added, 11 resized and 8 moved, 66 of 21,814 instances
(0.30%). The nine port buffers that the round sized are those of ``chr0_ready``, ``chr2_ready``,
``chr3_ready``, ``rec0_valid`` to ``rec3_valid``, ``ref0_ready`` and ``ref3_ready``.

The engine's round was not run again in the working run: its ECO database and views were those of release
1.2. Its timer was checked the same way on that ECO database: the old one reads setup +14.9 ps and hold
+13.5 ps, as its round logged, against sign-off's +14.0 and +13.6, and the new one +14.8 and +13.7, each
within 2 ps.

Release 1.3 (run record Release 1.3) ran every round with the new timer. The top's round gave the
database above to the digit. The engine's round started at +2.0 ps (-6.4 ps with the old timer, whose
extraction read the engine's wires slower too), changed 97 instances in place of 208, and ended at +14.1 /
+12.0 ps, against sign-off's +14.3 / +12.2 ps. Every own check of the ECO passed, but flat timing of the
whole design at 870 ps fell from +14.84 ps to +8.69 ps, on a path inside engine 0 that reads 5.6 ps worse
under the top's tree than in the engine alone. The round times the engine alone and cannot see that.

Open
----

- The top's ``ir`` item (a ``tool:`` row), as at 909 ps.
- Flat timing at 870 ps is closed by the fourth attempt (above), and its row left ``signoff/pending``. The
  constraints still round the 45% share up to 392 ps, against the specification's 391 ps.

The release runs (run records "Release 1.0" and "Release 1.1") repeat the rounds from a clean clone and give
the figures of record, with the worst paths of each round.
