Engine, clock tree to GDS
=========================

Runs: ``make route-pitaya_engine`` (``FROM=`` a step for the trials) and ``make gds-pitaya_engine
views-pitaya_engine-routed picture-pitaya_engine-routed`` on the working tree of 2026-12-20 from 17:33
to 18:34 UTC, 909 ps, 8 threads, then ``signoff run signoff/pitaya_engine.toml -j 8`` at 17:47, 18:10
and 18:36. The engine RTL changed under the runs (six lanes; synthesis gave 28,611 cells at 17:43 and
28,389 in the other runs), so the rows compare the settings only roughly. Slacks in ps. "STA" rows are
our own reading of the final database, one corner a session as sign-off reads it; "flow" rows are the
flow's final report.

The final run reached GDS: router and DRC clean, every timing, clock, electrical, grid, IR and LVS check
of sign-off passed. Global routing ends with one track over on two edges (below).

Clock tree
----------

The tree builder, bounded to 30 ps of skew, built the register tree over 5,301 sinks in four levels, at
223 to 227 ps by its own estimate and a mean of 209 ps at sign-off (slow corner). The twelve SRAM clock
pins (four ``fakeram7_128x64`` and both ports of four ``fakeregfile_64x64``) get their own tree from a
buffer beside the clock port, as in the line buffer, and are clocked at 150 to 153 ps. They come 55 to
60 ps ahead of the registers, which costs nothing here: paths into the SRAMs keep 90 ps of setup at
the slow corner and 25 ps of hold at the fast one, paths out of them 54 ps of setup.

Global routing
--------------

The first run overflowed 35 tracks on 35 edges, 32 of them on M6, in the 1 um strip between the die's
south edge and the register files::

    violation type: Horizontal congestion
        srcs: ... net:chr_data[51] net:chr_data[55] net:chr_data[58] net:chr_data[59] net:chr_last
        comment: capacity:22 usage:23 congestion:1
        bbox = (43.3200, 0.5700) - (43.8900, 1.1400) on Layer -

The ``chr_*`` pins sit at the south end of the west edge (``chr_last`` at y = 0.77 um), while their
output buffers stand 65 to 90 um east, next to the predictor (``output645`` at x = 80.2 um). Over the
register files only M6 runs east and west, and the platform's derate takes a quarter of it on top of the
straps, which are blockages already. ``global_route_layers.tcl`` sets M6 to 0.10, and the first route has
been clean since.

After repair, the incremental routes leave one track over on one to three edges at the pin columns of
``u_ds.u_bank1`` and ``u_ds.u_bank2`` (x = 35.3 and 58.7 um). The router reports free tracks on each
of them, over the derated capacity only, and detailed routing ends with no violation. We tried M6 at 0.05
and 0, a full global route after repair, and no derate in the strip below the core. None cleared it,
and none is kept. The cause lies ahead of these stages: pins inside the core margin and the ``chr``
output registers far from their pins.

Hold and port paths
-------------------

- The first run met setup in the flow's report (+7.5) but missed it by 0.4 ps in our one-corner reading,
  on ``cmd_valid`` to ``u_ctrl.command_head[35]``, a port path that also carries a hold buffer. The
  setup margin of repair is now 10 ps.
- A hold margin of 20 ps doubled the hold buffers, from 770 to 1,536 and 1,780 (1,446 of them at a
  register's D or SI pin). The engine keeps 15 ps. In the final run, of the hold buffers that end at a
  register, 525 drive a scan input and 170 a data input.
- The port delays count from the register nearest the mean clock arrival, picked by the clock tree step
  on placement estimates. On the global routes that register drifted up to 15 ps off the mean, so repair
  saw the command inputs' setup too tight and their hold too loose. It left 13 ends short of the hold
  margin, because setup repair could not win back what their hold buffers took. Our reading of the 17:46
  database had -0.9 ps of hold on ``cmd_valid`` to ``command_head[41]``, against sign-off's +3.8.
  ``global_route_repair.tcl`` reads the constraints again after global routing and repairs once more.

Port buffers
------------

Sign-off at 17:47 failed ``electrical``: ``rec_data[13]`` and ``rec_data[22]`` meet two AO32 gates with no
buffer between. Their buffers were already gone in the placed netlist, after timing-driven global
placement rebuilt the logic behind them. ``port_buffers.tcl``, ahead of repair after placement, gives
every input that meets more than a lone buffer a buffer beside its pin. It buffered exactly these two,
and ``electrical`` passed at 18:10.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, SS
     - hold, FF
     - overflow after repair (edges)
     - hold buffers
   * - 17:35, STA
     - first run, margins 15 / 0
     - -0.4
     - +9.6 (flow)
     - 35
     - 770
   * - 17:38, STA
     - setup margin 10, hold margin 20, M6 at 0.10
     - +8.3
     - +1.7
     - 1
     - 1,536
   * - 17:44, STA
     - hold margin 15
     - +16.3
     - +9.0
     - 1
     - 786
   * - 17:46, sign-off 17:47
     - placed again on the new RTL
     - +14.7
     - +3.8
     - 2
     -
   * - 18:10, sign-off 18:10
     - constraints read again after global routing, port buffers
     - +20.0
     - +5.6
     - 2
     - 1,026

Final figures (sign-off, 18:10): 32,375 placed cells, 4,669 um2 of cells, 51.9% utilisation with the
macros, 234.0 mm of wire, no router violation, no DRC marker beyond the stock ones (13,469), 0.77% IR
drop against the 1% share, clock slew 27.5 ps at the typical corner, port skew 5.8 ps, 36.2 mW. SLVT is
10.7% of the cells (3,469 of 32,375). The flow takes about 2 minutes from synthesis to GDS, views and
picture on 8 threads; clock tree and global routing took 18 s each, no stage over 1.1 GB. Sign-off took
11 min 35 s with 8 jobs.

Sign-off verdict
----------------

SIGNOFF FAIL at 18:36, on the rerun of 18:34 (same settings and RTL, the same timing figures as at
18:10), on ``record`` alone: ``runs/signoff.csv`` has no row for the engine yet, and it needs a run with
``--record``, which was not made. Every other check passed.

At 18:10 the verdict had also failed:

- ``structure``: 22 inputs never read, ``cmd_data[17]`` to ``cmd_data[33]``, ``cmd_data[4]`` to
  ``cmd_data[7]`` and ``rec_last``. The configuration lists them under ``[[allow]]`` since 18:32.
- ``mutants``: 25 of 30 caught (83.3%, at least 85% asked), on the testbench of that time. At 18:36,
  on a newer testbench and another draw of mutants, 26 of 30 were caught (86.7%).

Open
----

- Hold at the fast corner on ``cmd_valid`` and ``slot`` is 5.6 ps at sign-off. These ends trade setup
  against hold inside a 30% share of the period, with the capture registers 20 ps behind the reference
  register at the fast corner. Flat timing at the top, which reads a partition's hold a few ps worse,
  was not run.
- Global routing ends one track over on two edges after repair, as above.
- The routed views (``build/flow/pitaya_engine/views_routed``) were written, one corner a session;
  whether the top meets its budgets on them was not checked here.
- The ECO period of 870 ps was not tried.
