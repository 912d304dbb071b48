Line buffer, clock tree to GDS
==============================

Runs: ``make route-pitaya_linebuf`` and ``make gds-pitaya_linebuf views-pitaya_linebuf-routed
picture-pitaya_linebuf-routed`` on the working tree of 2026-12-20 from 17:19 to 18:01 UTC, 909 ps, 8
threads, then ``signoff run signoff/pitaya_linebuf.toml -j 8`` at 17:28, 18:01 and 18:48. Slacks in ps.
Rows marked "flow" come from the flow's final report, which times both corners in one session; the last
row is sign-off's own reading, one corner a session.

The final run reached GDS. Global routing ended with no overflow, the router with no violation, and the
clock tree, extraction, timing, electrical, grid, IR, DRC and LVS checks of sign-off all passed.

SRAM clocks
-----------

The eight clock pins sit at the top left corner of each bank, so those of the north row lie at the die's
north edge, up to 170 um from the clock port in the middle of the west edge. The 450 registers stand
in the band between the rows, near the port.

- With the SRAM pins taken off the clock before the tree and hung on the register tree after it, from
  the net above the nearest leaf, the tree itself came out at 105 ps, but the far SRAMs were clocked
  at 224 ps. Every request input needs 50 ps of SRAM hold behind the latest bank, so the hold buffers
  on ``req_word`` ate the setup side (+1.0).
- Repeaters on that branch (``repair_clock_nets``) brought the north banks to 262 ps and the south
  ones to 141, no better.
- One tree over registers and SRAMs balanced them within 20 ps, but at 244 ps of insertion, against
  105 ps without the SRAMs. The top then has to reach the partition's pin 244 ps ahead of its own
  registers, which its 250 ps aim cannot give.
- The kept scheme hangs the SRAMs on a tree of their own, built by the tree builder from a buffer
  beside the clock port (``post_cts.tcl``). The registers stay at 105 ps, the SRAMs come at 160 to
  166 ps. Hold repair then strings 1,542 buffers, most of them in chains on the request inputs,
  which the 46% core has room for.

From the 17:28 sign-off's hold report at the fast corner, the SRAM tree against the register tree::

    15   26.4200    0.0186    0.0183    0.0238 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_R)
    30   17.3124    0.0172    0.0264    0.0502 ^ clkbuf_leaf_5_clk/Y (BUFx10_ASAP7_75t_R)
     1   25.4643    0.0167    0.0199    0.1023 ^ clkbuf_leaf_0_sram_clock870/Y (BUFx16f_ASAP7_75t_L)
                    0.0158    0.0045    0.1068 ^ u_bank4.u_macro/clk (fakeram_256x128)

Hold at the fast corner
-----------------------

The first sign-off passed with 2.1 ps of hold, on ``req_data[29]`` into ``u_bank4`` through a buffer
that drives four banks. Repair had aimed at 15 ps on estimated wires. Two changes followed:

- The hold margin of repair went from 15 to 20 ps.
- The port delays count from the register nearest the mean clock arrival, which the constraints pick
  when they are read. The clock tree step picked it on placement estimates, and on the global routes
  it no longer stood at the mean. ``global_route_repair.tcl`` reads the constraints again after global
  routing and repairs once more. That round found five more ends under the margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clocks
     - register insertion, SS
     - SRAM clock, SS
     - setup, SS
     - hold, FF
     - hold buffers
   * - 17:21, flow
     - from the nearest leaf's parent
     - 105
     - 189 to 224
     - +1.0
     - +0.8
     -
   * - 17:22, flow
     - the same with repeaters
     - 102
     - 141 to 262
     - +43.0
     - +8.5
     -
   * - 17:22, flow
     - one tree with the registers
     - 244
     - 217 to 224
     - +35.7
     - +11.2
     - 169
   * - 17:25, sign-off 17:28
     - own tree from the port
     - 105
     - 159 to 166
     - +53.3
     - +2.1
     - 1,172
   * - 18:01, sign-off 18:01
     - own tree, hold margin 20, constraints read again after global routing
     - 105
     - 160 to 166
     - +61.0
     - +13.5
     - 1,542

Final figures (sign-off, 18:01): 5,221 placed cells, 651 um2 of cells, 47.2% utilisation with the banks,
185.6 mm of wire, no router violation, no DRC marker beyond the stock ones (14,472 in the 11 rules that
stock blocks break), 0.21% IR drop, 7 SLVT cells, clock slew 27.8 ps at the typical corner, port skew
1.7 ps. The flow takes about a minute from synthesis to GDS, views and picture on 8 threads, and no
stage took more than 0.8 GB. Sign-off took 3 min 55 s with 8 jobs.

Sign-off verdict
----------------

SIGNOFF FAIL at 18:01, with every layout and timing check passing:

- ``mutants``: 23 of 30 mutants caught (76.7%, at least 85% asked). The survivors lie in the bank
  decode and the rotate (``pitaya_linebuf.v`` lines 38, 51, 184, 208 and 217), which the testbench
  does not tell apart.
- ``record``: ``runs/signoff.csv`` has no row for the line buffer yet. It is written by a run with
  ``--record``, which was not made.

A second run at 18:48, on the same layout with the testbench of that time, gave the same verdict and
the same figures. The first sign-off at 17:28 had also failed ``bench``, ``coverage`` and ``gatesim`` on
the register-reset test of the testbench then in the tree, which passed at 18:01.

Not checked
-----------

- Hold at the fast corner is repaired with 20 ps of margin, but flat timing across the top was not run.
- The routed views (``build/flow/pitaya_linebuf/views_routed``) were written, one corner a session;
  whether the top meets its budgets on them was not checked here.
- A single routing seed and a single placement were run.
