Second full pass: storage clock gates, scan outputs and the whole sign-off
=========================================================================

The first full pass left the top with idle power at 21.1% of full load against the specification's 15%,
``scan_out[9:0]`` unknown after reset in func mode on the netlists, 70 unread inputs without a listed reason,
and the line buffer's mutant bar missed. This pass changes the top's RTL and layout scripts for the first
two, adds the reasons and a bench of the line buffer's own, and takes every level through make and a whole
sign-off run in a clean clone.

Runs: trials of the top flow in scratch clones of the working tree on 2026-12-20 from 22:17 to 23:35 UTC,
each on the partitions' routed views and 6 or 8 threads, then the release run in a clean clone of commit
``2866c94`` (the partitions and the top's synthesis of ``1df401c``, which differ only in the top's scan
output script). Slacks in ps.

Idle power
----------

The partitions' gates close when their engines idle, and the routed engines and line buffer drew little
more than leakage in the idle run. What remained was the top's own flops, all on the free clock: 1,408 in
the dispatch queue storage and 783 in the channel registers, about 1.4 uW each at the typical corner,
plus the clock tree that reaches them.

- The queue storage is clocked through ``u_dispatch.u_cg_queue``, enabled by the main register's valid
  flag, since an entry is written only in a cycle in which that register holds a command.
- The channel's request register and each engine's response register are clocked through gates of their
  own on the line buffer's enable. An RTL assertion (``channel_clocked_while_active``) holds that enable
  high whenever the channel holds or receives a request or a response. With the channel's enable taken
  from engine 1's gate in a scratch copy, six of the ten bench runs failed on it.

The checks on the routed netlists (``make idle-power STAGE=final``, typical corner, mW):

.. list-table::
   :header-rows: 1

   * - run
     - workload
     - idle
     - idle / workload
   * - first pass, routed top of 19:20
     - 32.44
     - 6.86
     - 21.1%
   * - trial layout with one gate for each channel group, 23:00
     - 32.67
     - 3.12
     - 9.5%
   * - release run (see below)
     - 32.44
     - 2.98
     - 9.2%

Top layout trials
-----------------

Each change to the gating moved the top's placement, and the channel between the engine column and the
line buffer, which carries every north-south wire of the top, decided whether the router closed. The
session-one RTL, run again with the same flow as a reference, routed clean (global routing one gcell edge
over, then no router violation).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - trial
     - overflow after global routing
     - router
     - timing
   * - one channel gate, queue gate free
     - 3,570 tracks, stopped
     - not run
     -
   * - one channel gate, queue gate held at the north queue
     - 1,673 tracks
     - 361,566 violations in pass 4, stopped by hand
     -
   * - the same, gated clock nets marked as clock nets for the placer
     - 1,727 tracks
     - 1,871 left after 5 rounds, stopped
     -
   * - a gate for each channel group, gates held beside their engines
     - 312 tracks
     - 5,071 left after 9 rounds, stopped
     -
   * - the same, response register bits held level with their pins
     - one gcell edge over
     - clean after 13 passes
     - sign-off setup -6.8, hold -2.6, 4 slew misses, 12 scan outputs without a port buffer
   * - the same, queue gate free, top chains stitched after global placement, scan outputs buffered
     - one gcell edge over
     - clean after 9 passes
     - sign-off setup +14.1, hold +0.6

What the trials showed:

- A single gated clock net over the channel's 783 registers pulled the four engines' response registers
  towards each other during global placement. In the failing runs the response register of engine 2 stood
  10 to 25 um north of its pins, and its wires crossed the tracker and request pins, where the router ran
  out of tracks. The placement is sensitive to any netlist change here: with the queue gate alone and the
  channel as before, the same register still drifted north. Holding each register bit level with the pin
  it drives removed that freedom.
- The queue gate held at the north queue put its tree 88 ps behind the top's registers, and every branch
  then got delay up to it (aim 561 ps at SS). Left to the placer once the response registers were held, it
  no longer drew dispatch into the channel, and the aim came down to 494 ps.
- The chains had been stitched after the first global placement, before the held groups took their
  places, and one link of the clk chain ran 50 um (0.56 ns of slew against 0.32). The top now stitches after
  its main global placement.
- test_mode holds every scan output constant in the flow's constraints, so the flow put no port buffer on
  them. Each now gets one at stitching. Left on the inner net, the port's name made sign-off's equivalence
  and RTL checks read a loop through every scan output (``fail loops: only in the final netlist``), and the
  parasitics of those nets did not load in flat timing. The port now keeps a net of its own name.

Release run
-----------

A clean clone of the repository, with its build folder empty, built every level with make at 8 threads:
``make gds-pitaya_engine gds-pitaya_linebuf views-pitaya_engine-routed views-pitaya_linebuf-routed
gds-pitaya_top``, the steps of ``make signoff``. The partitions took 10 and 6 minutes to GDS and the top 6.

The engine's and the line buffer's final netlists are bit for bit those of the first pass (same digest),
so the databases that the first pass signed off are the ones built from the committed files.

Whole sign-off runs, one at a time, each with ``--record`` (excerpts in ``runs/signoff_LEVEL.txt``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 12 10 12 12 12

   * - level
     - verdict
     - setup SS
     - hold FF
     - IR drop
     - power, mW
     - placed cells
     - run time
   * - pitaya_engine
     - PASS, 27 checks
     - +19.6
     - +9.9
     - 0.77%
     - 36.3
     - 33,080
     - 13 min, 23:15
   * - pitaya_linebuf
     - PASS, 27 checks
     - +61.0
     - +13.5
     - 0.92%
     - 61.9
     - 5,221
     - 5 min, 23:34 and 00:34
   * - pitaya_top
     - PASS, 29 checks
     - +14.1
     - +0.6
     - 0.72%
     - 213.2
     - 15,742 (all levels: 129,438 logic cells)
     - 34 min, 23:53

Every level passes DRC (no marker beyond the stock block's), LVS, equivalence with its synthesised netlist and
with the RTL, the bench on RTL and netlists, coverage, mutants, crossings, every mode at every corner, and the
top its levels check on the partitions' own runs. The top's worst setup path is a ref port into an engine, and
its worst hold path (+0.6 at FF) is ``ref0_ready`` into ``u_engine0``, a port path whose hold counts the 5%
derate on the unshared part of a 522 ps clock.

The project's own checks on the same databases (run record "Own checks"):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, RTL and netlists
     - PASS, 852 edges, no unknown control output
   * - scan shift, twelve chains
     - PASS, every scan flop of every chain
   * - SLVT share
     - PASS, 13.5% of 153,283 cells
   * - idle standard-cell power
     - PASS, 9.2% of full load
   * - IR drop, top and worst partition added
     - PASS, VDD 1.624%, VSS 1.620%
   * - flat timing, every mode, SS and FF
     - PASS, setup +12.2 at SS, hold +12.8 at FF in func and +8.6 in shift and capture

The top's clock, as our branch report (``top_clock_branches.tcl``) gives it on the extracted wires of the
release top, in ps from the clock port; a partition's figure is its pin arrival plus its own insertion
delay, the mean register arrival from its routed database (engine 198.2 at SS and 113.3 at FF, line buffer
85.6 and 48.4)::

    top_clock:   slow, top registers 496.5 ps
    top_clock:     u_cg_engine0.u_icg         behind it  504.1 ps,   +7.6 ps from the registers
    top_clock:     u_cg_engine2.u_icg         behind it  492.4 ps,   -4.1 ps from the registers
    top_clock:     u_cg_linebuf.u_icg         behind it  503.2 ps,   +6.7 ps from the registers
    top_clock:     u_dispatch.u_cg_queue.u_icg behind it  500.5 ps,   +4.0 ps from the registers
    top_clock:     u_channel.responses[2].u_cg_response.u_icg behind it  486.0 ps,  -10.5 ps from the registers
    top_clock:     registers                  behind it  487.3 ps,   -9.2 ps from the registers
    top_clock:   fast, top registers 301.4 ps

Every branch lies within -10.5 and +8.4 ps of the mean at SS and within -14.8 and +9.0 ps at FF. Sign-off
counts the top's own registers at 522 ps of latency and 44 ps of skew (its clock_latency_ns and
clock_skew_ns).

The first try of the top's whole run failed ``equiv`` and ``rtl`` on the scan output loops above, and
was stopped; the run in the table is on the top built again with ``2866c94``, whose flow figures (setup
+18.0 at SS and hold +13.8 at FF in the flow's final report, 494 ps clock aim) equal the first build's.

Not checked
-----------

- The top's register insertion is 522 ps (sign-off's clock_latency_ns, mean over the top's own registers) at SS against the 250 ps that the specification aims at.
  Port budgets count from the mean register arrival, so the insertion costs only the 5% derate on the part
  of the clock paths that two registers do not share, but that derate is why the top's hold slack on the ref
  ports is small.
- One placement and one routing seed. The trials show how far the channel's routing depends on the
  placement of the response registers.
- The idle figure rests on one idle window of the bench (1.8 us) and typical-corner libraries.
