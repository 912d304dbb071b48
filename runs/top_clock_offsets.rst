Top clock offsets on the global routes
======================================

Release 1.1 clocked the top's own registers 496 ps after the clock port at SS (sign-off's
``clock_latency_ns``, the mean arrival of ``clk_reg``), against the specification's aim of 480 ps
(section Timing across boundaries). We read the top's tree in the release database to find where the time
went, changed the offsets, and built the top again in a working run. The partitions are those of release
1.1, unchanged, with their sign-off reports.

Runs, 2026-12-21, all at 8 threads for the layout:

- 17:47 to 17:53 UTC, trial: the release top from its saved tree database, with the offsets set again on
  the global routes (``make route-pitaya_top FROM=5_1_grt``).
- 18:02 to 18:09 UTC, commit ``6556376``: the top from its sources to GDS, then the ECO round and both
  sign-offs. The sign-offs failed ``electrical`` (below) and were stopped during DRC.
- 18:48 to 18:55 UTC, commit ``9f38886``: the top from its sources to GDS, the ECO round (18:56), the
  whole sign-off of ``pitaya_top`` (18:56 to 20:23) and ``pitaya_top_eco`` (18:57 to 20:36), and the own
  checks at both stages (18:57 to 21:28: flat timing, SLVT share, four-state reset on the netlists, scan
  shift, idle power, top-ir and ir-sum, ECO share and the floorplan check on the routed databases, each
  ``PASS``). Excerpts ``runs/offsets_signoff_pitaya_top.txt`` and
  ``runs/offsets_signoff_pitaya_top_eco.txt``.

Cause
-----

The tree step times each branch from the root on placement estimates and puts BUFx2 delay buffers ahead
of the early ones until each is within 8 ps of the latest, in two rounds against the first round's aim.
Three things made the release's tree late:

- In the second round the root, which now drove small delay buffers in place of the branch buffers, was
  faster, so every branch fell below that aim, and engines 0 and 3, which had set it, got a delay buffer
  each (``clock_delay4770`` and ``clock_delay4776``, numbered after the whole first round).
- The estimates take every clock wire as M5. The router put the branches to the partitions on M7 (1,186 um
  of their 1,370 um), and engine 0's branch came out 10 ps earlier than estimated (467.6 ps estimated,
  457.4 ps on the routed wires), while the register branch came out within 3 ps of its estimate (455.5 ps,
  452.5 ps).
- The routed repair timed the branches again and added a whole BUFx2 (about 20 ps at SS) to every branch
  more than 8 ps early: the register branch, at 452.5 ps against an aim of 461.8 ps, came out at 471.2 ps,
  10 ps past the latest engine.

The message of commit ``6556376`` puts the registers' lateness down to the register tree running on M2 and
M3. The routed wire lengths do not bear that out (the register tree's nets have 602 um on M2 to M4 and
1,286 um on M6 and M7); the third point above is the cause. The release's top final report (SS, ps from the
clock port)::

    u_engine0   7 cells (trunk 3, branch 2, tree 0, delay 1, gate 1), gate 248.6, pin 285.6, own insertion 172.2, registers 457.8
    u_engine3   7 cells (trunk 3, branch 2, tree 0, delay 1, gate 1), gate 249.5, pin 287.8, own insertion 172.2, registers 460.0
    registers  612 pins, mean 471.2, from 468.9 to 485.6 (spread 16.6), latest through 17 cells

Engine 0, the farthest from the port, had a delay buffer that it did not need: without it its registers
are clocked at about 425 ps, and the whole tree had been balanced 30 to 45 ps above that.

Fix
---

- The global-route hook (``flow/scripts/top_global_route.tcl``) times every branch on the global routes,
  takes each branch's time without its delay chain, and sets every chain again against the latest branch
  without delay, in two passes. In this run the first pass removed 12 delay buffers and the second changed
  none (aim 441.0 ps, then 444.2 ps, 19.7 ps a buffer).
- The routed repair adds a buffer only where the branch is more than half a buffer's delay early (11 ps),
  so that a buffer brings it nearer the aim. It added 3, against 6 in the release.
- The first build with these changes failed sign-off's slew limit at one pin in both revisions::

      fail slew/func/SS: 1 pins over; worst rebuffer2213/A 0.3415 ns (at most 0.32)

  The routed repair had added a BUFx2 driving 53 um of the channel, sized on estimates; the flow's
  extraction read 313 ps at its load and sign-off's 342 ps. After its detailed route, the routed repair
  now extracts again, repairs slew with the flow's 15% margin and routes the changed nets once more (one
  buffer resized, two nets routed again).

Before and after
----------------

Before is release 1.1 (commit ``c967d4b``), after is the working run of commit ``9f38886``. Slacks in ps,
setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - top's registers at SS, top final report: mean, from, to
     - 471.2, 468.9 to 485.6
     - 438.2, 435.5 to 453.3
   * - engines' registers at SS (pin plus own insertion)
     - 456.1 to 460.0
     - 435.7 to 441.8
   * - line buffer's registers at SS
     - 462.3
     - 443.8
   * - sign-off clock latency (``clk_reg``) / ``clk`` mean arrival, SS
     - 496.3 / 487.9
     - 474.7 / 460.5
   * - sign-off clock skew / port skew, SS
     - 37.1 / 13.3
     - 41.7 / 17.5
   * - delay buffers, tree step + global route + routed repair
     - 74 + 0 + 6
     - 74 - 12 + 3
   * - top cell area (sign-off)
     - 2,179.8 um2
     - 2,155.1 um2
   * - top setup / hold, sign-off, 909 ps
     - +27.9 / +14.2
     - +29.1 / +8.5
   * - top setup / hold, sign-off, 870 ps (ECO)
     - +34.5 / +14.2
     - +18.9 / +8.5
   * - flat timing, func setup / hold, 909 ps
     - +19.36 / +13.61
     - +17.48 / +13.61
   * - flat timing, func setup / hold, 870 ps
     - +17.86 / +13.99
     - +14.84 / +13.99
   * - flat timing, shift and capture hold at FF
     - (not in the release record)
     - +9.51 at 909 and 870 ps
   * - ECO instances changed at the top
     - 0.09%
     - 0.04% (9 of 21,763)
   * - global route overflow / detailed route violations
     - 6 / 0
     - 6 / 0
   * - sign-off DRC, LVS
     - pass
     - pass
   * - sign-off ``ir`` (tool row)
     - 1.2024%, 1.2311% at 870 ps
     - the same
   * - top-ir VDD / ir-sum VDD, 909 ps
     - 0.756% / 1.515%
     - 0.762% / 1.521%
   * - top-ir VDD / ir-sum VDD, 870 ps
     - 0.790% / 1.567%
     - 0.796% / 1.573%
   * - idle standard-cell power, 909 / 870 ps (TT)
     - 8.9% / 8.9%
     - 8.8% (2.850 of 32.294 mW) / 8.8% (2.969 of 33.743 mW)
   * - SLVT share, 909 / 870 ps
     - 10.9% / 11.1%
     - 10.9% / 11.1%

Port groups at the top, worst slack of the endpoints whose worst path starts or ends at the group, from
sign-off's timing tables (``scripts/port_margins.py build/signoff/pitaya_top/timing/func``), input setup /
hold, then output setup / hold:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - group
     - before, 909 ps
     - after, 909 ps
     - before, 870 ps
     - after, 870 ps
   * - cmd
     - +60.7 / +38.8, +132.3 / +109.8
     - +66.6 / +32.2, +147.3 / +107.5
     - +42.9 / +38.8, +114.5 / +109.8
     - +48.8 / +32.2, +129.5 / +107.5
   * - rec
     - +27.9 / +30.0, +125.2 / +79.9
     - +34.3 / +27.5, +138.3 / +79.7
     - +41.9 / +28.2, +103.7 / +79.8
     - +48.6 / +26.0, +116.6 / +79.3
   * - ref
     - +29.6 / +30.8, +161.3 / +77.3
     - +29.1 / +25.3, +171.8 / +78.2
     - +34.5 / +22.2, +141.6 / +77.3
     - +38.2 / +16.7, +152.1 / +78.2
   * - chr
     - +29.5 / +30.5, +146.6 / +86.6
     - +38.7 / +27.2, +149.8 / +94.5
     - +46.6 / +18.8, +126.8 / +86.6
     - +18.9 / +19.1, +130.1 / +94.4
   * - s_axil
     - +297.2 / +50.9, +135.3 / +88.8
     - +278.8 / +51.6, +151.7 / +88.0
     - +260.6 / +50.9, +117.5 / +88.8
     - +242.2 / +51.6, +133.9 / +88.0
   * - scan (inputs)
     - +149.4 / +23.7
     - +180.7 / +17.5
     - +115.6 / +23.7
     - +146.9 / +17.5

The top's registers now meet the 480 ps aim at SS, with 5 ps to spare on ``clk_reg``. Every other check
and own check passes as before; the top stays OPEN on the ``ir`` tool row alone, with the same figure,
since the floorplan and the grid did not change.

Weaknesses
----------

- Hold margins fell. The worst hold at the top is now ``s_axil_awaddr[9]`` into
  ``u_regs.write_address[7]`` in shift mode at FF, +8.5 ps (+14.2 ps in the release): in the test modes
  the register block is clocked through its own gate, whose branch now ends 14 ps after the mean ``clk``
  arrival at SS against 8 ps before, and the input's minimum delay counts from that mean.
- The 870 ps revision's setup on ``chr2_ready`` fell from +46.6 ps to +18.9 ps at the top and flat timing
  from +17.86 ps to +14.84 ps, since the ECO round sizes port buffers only up to its 30 ps margin.
- Skew at the top's own registers rose from 37 ps to 42 ps, still within the tree's 30 ps aim per branch
  plus the spread of the register tree.
- These figures come from a working run, not from a ``make signoff`` in a clean clone: the partitions and
  their sign-off reports were taken from release 1.1, whose inputs are unchanged, and the top and its ECO
  were built from commit ``9f38886``. Release 1.2 (commit ``2cbb87a``, run record "Release 1.2"), a
  ``make signoff`` in a clean clone, gave the same sign-off and own-check figures for both tops.
