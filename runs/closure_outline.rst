Closure at the outline: six-lane floorplan and the top's clock tree
=====================================================================

The release run of ``2866c94`` signed off every level on an outline derived for eight lanes. At six lanes
the routed engine used 52.5% of its core against the 54% target and the line buffer 47.2% against 46%,
and the top's outline was 106,806 um2 against the specification's goal of 105,000 um2. This pass derives
the floorplan again from those routed areas (specification, section Floorplan), holds utilisation within
1 point of its target on the routed databases, rebuilds every level on the new outline and shortens the
top's clock tree.

Runs: the working tree on 2026-12-21 from 03:26 to 05:53 UTC at 8 threads, with whole sign-off runs of each
level on the working build, then the release run in a clean clone of ``7b92554`` (run record "Release 1.0"),
whose three final netlists are bit for bit those of the working build. The RTL is unchanged (frozen from
``2edcb89``). Slacks in ps.

Floorplan
---------

The engine's core is sized for 54% of the 7,205 um2 that it routed to, and the line buffer's for 46% of
12,004 um2. The engine gives up 2.5 um of width and 1.1 um of height, and the line buffer keeps its width
and grows 7.3 um north. The top's outline follows from the engine (width + 111.888 um, 4 x height +
39.15 um).

The floorplan check now judges utilisation on the routed database within 1 point of the target, and
only prints it at global placement. On the release run's routed databases it fails both partitions
(``make check-floorplan-LEVEL-routed`` with that build)::

    FAIL utilisation: 52.46% of the core (7205.1 of 13734.4 um2), target 54.0% (53.0 to 55.0 on the routed database)
    FAIL utilisation: 47.19% of the core (12003.7 of 25437.1 um2), target 46.0% (45.0 to 47.0 on the routed database)

and on the new ones it passes::

    PASS utilisation: 54.04% of the core (7215.1 of 13351.5 um2), target 54.0% (53.0 to 55.0 on the routed database)
    PASS utilisation: 45.92% of the core (11981.8 of 26090.6 um2), target 46.0% (45.0 to 47.0 on the routed database)

Two faults of the check itself showed up on the routed databases. A clock inverter (CKINVDCx16) that
repair had put into a chain of the release line buffer broke the chain trace, which followed only BUF, HB
and INV cells, so the check reported 178 flops in no chain; it now follows clock inverters too. The routed
top was read with the partitions' placed abstracts, which were still those of the old floorplan; it now
reads the routed ones.

The first top on the new outline placed the engines 97.86 um apart, and ``place_macro`` moved each to
the M4 track nearest its place, which left two channels at 12.012 um and failed the 12 um limit. The
engines are now spaced by whole tracks (97.824 um), and every channel between them is 11.964 um.

Clock tree
----------

``flow/scripts/top_clock_report.tcl`` gives each partition's clock path stage by stage in the top's final
report. On the release top (extracted wires, SS, ps from the clock port)::

    u_engine0   9 cells (trunk 5, branch 1, tree 0, delay 2, gate 1), gate 269.3, pin 305.9, own insertion 198.2, registers 504.1
    u_linebuf  16 cells (trunk 5, branch 1, tree 0, delay 9, gate 1), gate 383.9, pin 417.6, own insertion 85.6, registers 503.2
    registers  612 pins, mean 487.3, from 484.6 to 501.3 (spread 16.7), latest through 18 cells

The trunk took 149 ps to the root in five BUFx16f stages of about 48 um on M7, about 30 ps each and
nearly all of it buffer delay, and the branch to the far engines was one 150 um wire from a BUFx12f. The
engines' own trees took 198 ps. We found no register that could be clocked earlier than the engines allow:
every other branch is delayed up to the latest engine.

Changes: the trunk repeats every 100 um (two stages), a branch of more than 90 um gets a BUFx16f halfway,
and the smaller engine's own tree came out one level shallower (4 levels, 172 ps). The same report on the
new top::

    u_engine0   7 cells (trunk 3, branch 2, tree 0, delay 1, gate 1), gate 248.6, pin 285.6, own insertion 172.2, registers 457.8
    u_linebuf  13 cells (trunk 3, branch 1, tree 0, delay 8, gate 1), gate 342.2, pin 376.8, own insertion 85.5, registers 462.3
    registers  612 pins, mean 471.2, from 468.9 to 485.6 (spread 16.6), latest through 17 cells

Without its delay buffer engine 0 would be clocked at 427 ps (specification, section Timing across
boundaries, which now derives the insertion in place of the first plan's 250 ps). The stage delays did not
halve with half the stages: a 95 um stage took about 50 ps. A single stage for the whole trunk had been no
quicker in the first pass.

Before and after
----------------

Sign-off figures are from each level's whole sign-off run (release run of ``2866c94`` before, working build
after); overflow is the global router's final count and DRC the detailed router's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - before (2866c94)
     - after
   * - top outline
     - 276.048 x 386.91 um, 106,806 um2
     - 273.564 x 382.59 um, 104,663 um2
   * - engine, routed utilisation
     - 52.46% of 13,734 um2
     - 54.04% of 13,351 um2
   * - line buffer, routed utilisation
     - 47.19% of 25,437 um2
     - 45.92% of 26,091 um2
   * - engine setup SS / hold FF
     - +19.6 / +9.9
     - +21.4 / +9.1
   * - line buffer setup SS / hold FF
     - +61.0 / +13.5
     - +61.5 / +11.6
   * - top setup SS / hold FF
     - +14.1 / +0.6
     - +27.9 / +14.2
   * - engine insertion SS / FF (mean register arrival from the pin)
     - 198.2 / 113.3
     - 172.2 / 99.4
   * - line buffer insertion SS / FF
     - 85.6 / 48.4
     - 85.5 / 48.2
   * - clock latency / skew at SS (sign-off), engine
     - 219 / 12.6
     - 210 / 11.1
   * - clock latency / skew at SS (sign-off), line buffer
     - 105 / 3.5
     - 108 / 2.8
   * - clock latency / skew at SS (sign-off), top's own registers
     - 522 / 44
     - 496 / 37
   * - global route overflow, engine / line buffer / top
     - 2 / 0 / 766
     - 2 / 0 / 6
   * - detailed route violations, every level
     - 0
     - 0
   * - sign-off DRC, every level
     - pass
     - pass
   * - static IR drop, top (sign-off)
     - 0.70%
     - 1.20%, the partition-centre figure (below)

Port groups at the top, worst slack of the endpoints whose worst path starts or ends at the group, from
sign-off's timing tables (``scripts/port_margins.py build/signoff/pitaya_top/timing/func``), setup at SS
and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - group
     - before (2866c94), in / out
     - after, in / out
   * - cmd
     - +29.5 / +37.8, +83.4 / +113.7
     - +60.7 / +38.8, +132.3 / +109.8
   * - rec
     - +30.1 / +10.6, +140.7 / +90.0
     - +27.9 / +30.0, +125.2 / +79.9
   * - ref
     - +14.1 / +0.6, +134.0 / +84.6
     - +29.6 / +30.8, +161.3 / +77.3
   * - chr
     - +15.0 / +4.7, +98.4 / +95.6
     - +29.5 / +30.5, +146.6 / +86.6
   * - s_axil
     - +191.5 / +47.5, +173.2 / +83.1
     - +297.2 / +50.9, +135.3 / +88.8
   * - scan (inputs)
     - +150.0 / +18.6
     - +149.4 / +23.7

Hold on the ref and chr inputs, 0.6 and 4.7 ps before, is now 30 ps: the shorter tree leaves less of the
5% derate on the part of those paths that the two registers do not share.

IR drop at the top
------------------

The top's first whole run on the new outline read 0.66% of drop, but it had started before the engine's
own run had finished, so the engines drew nothing in it. With their power the top read 1.20%, at the centre
of every engine (8.42 mV at 87.378, 44.061 in engine 0). Sign-off draws each partition's whole current
there, at one point, and the drop then depends on the distance from that point to the nearest M7 strap:
2.1 um now, 0.8 um on the old outline, which read 4.93 mV. In a copy of sign-off's layout of the new top,
with engine 0 alone moved 1.24 um east, engine 0 read 4.93 mV and the other engines 8.42 mV, with the same
grid and the same 240 vias a net over each engine.

Moving the M7 straps so that a pair runs over the engines' centre line put a pair in the middle of the
channel, where the clock trunk runs: the trial top came out at -72 ps of setup with 484 overflows at global
route, and was dropped. The top's ``ir`` item stands in ``signoff/pending`` as a ``tool:`` row, and an own
check stands in (``make top-ir``, run record Own checks): the top's own cells at their workload power give
VDD 0.747% and VSS 0.583%, and with engine 0's power drawn at one point it reads 1.201% and fails, as
sign-off does.

Not checked
-----------

- The port table counts an input group only where the worst path to an endpoint starts at it, as
  sign-off's tables list one path per endpoint.
- One placement and routing seed for each level.
