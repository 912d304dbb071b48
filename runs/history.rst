Release history
===============

A release is one ``make signoff`` in a clean clone of its commit, with an empty build folder, at 8
threads. It builds every level of both revisions to GDS, signs off all six configurations one at a time,
runs the own checks at 909 and 870 ps and builds the hand-off views. Each release has a run record with
its figures. This page keeps what changed from one release to the next.

.. list-table::
   :header-rows: 1
   :widths: 8 10 26 32 24

   * - release
     - commit
     - ``make signoff`` (UTC)
     - result
     - run record
   * - 1.0
     - ``7b92554``
     - 2026-12-21, 05:53 to 08:31
     - partitions PASS in both revisions, top OPEN (``ir``). Flat timing at 870 ps missed by 0.25 ps on
       ``ref3_ready``, so ``eco-checks`` failed.
     - Release 1.0
   * - 1.1
     - ``c967d4b``
     - 2026-12-21, 11:13 to 16:50
     - partitions PASS, top OPEN (``ir``), every own check passed
     - Release 1.1
   * - 1.2
     - ``2cbb87a``
     - 2026-12-21 22:11 to 2026-12-22 02:17
     - partitions PASS, top OPEN (``ir``), every own check passed
     - Release 1.2
   * - 1.3
     - ``b9934c2``
     - 2026-12-22, 14:44 to 17:19
     - partitions PASS, top OPEN (``ir``), every own check passed, the full-width and 4:2:2 4x4 runs among
       them
     - Release 1.3
   * - 2.0
     - ``44aff1e``
     - 2026-12-23, 01:08 to 03:12
     - partitions PASS, top OPEN (``ir``), every own check passed; 133,639 placed cells on 100,408 um2
     - Release 2.0
   * - 2.1
     - ``f17287d``
     - 2026-12-23, 16:20 to 18:54
     - partitions PASS, top OPEN (``ir``), every own check passed; the CCLM edge and one-row-picture defects
       mended, test-mode constraints timed
     - Release 2.1
   * - 2.2
     - ``3ca1912``
     - 2026-12-23 22:58 to 2026-12-24 01:24
     - partitions PASS, top OPEN (``ir``), every own check passed; the global-row wrap mended in the tracker
     - Release 2.2

Changes
-------

Before release 1.0 the floorplan was derived again for six lanes (run record "Closure at the outline"),
and the ECO to 870 ps was made again on the new databases (run record "ECO to 870 ps").

Release 1.1 changed the ECO round, which now sizes the buffers of input ports with little setup slack.
Flat timing at 870 ps went from -0.25 ps to +17.86 ps. The top's own drop check now counts each
partition's current through its via arrays.

Release 1.2 sets the top's clock offsets again on the global routes and changes the top's repair after
routing (run record "Top clock offsets on the global routes"). The last line of ``make signoff`` now names
each configuration's verdict. The partitions are built from the same inputs as in release 1.1 and give
the same figures. At the top:

- The clock insertion of its own registers at SS, 496.3 ps in release 1.1 against the specification's
  480 ps aim, is 474.7 ps, which closes that item. Skew went from 37 ps to 41.7 ps.
- The worst hold fell from +14.2 ps to +8.5 ps (``s_axil_awaddr`` into the register block in shift mode at
  FF).
- At 870 ps the setup on ``chr2_ready`` fell from +46.6 ps to +18.9 ps.

Release 1.3 adds the bench runs ``wide`` and ``small422`` to sign-off's bench set and to the own checks
(``bench-netlist``), and makes the ECO round's timer read as sign-off does (run records "Full-width and
4:2:2 4x4 runs" and "ECO to 870 ps"). The 909 ps revision gives release 1.2's figures to the digit. At
870 ps:

- The engine's round changed 97 instances in place of 208, and the engine signs off at +14.3 / +12.2 ps
  (+14.0 / +13.6 before).
- The top signs off at +36.2 ps of setup in func, where ``chr2_ready`` read +18.9 ps.
- Flat timing fell from +14.84 ps to +8.69 ps in func, on a path inside engine 0.

Release 2.0 recovers area (run records "Area recovery" and "Release 2.0"). The engine clocks 27 groups of
data registers through gates of their own, synthesis times with the constraints' derates at high effort,
three layout settings changed, and the outline is derived again. Against release 1.3:

- 133,639 placed cells in place of 153,592 (-13.0%), on 100,408 um2 in place of 104,663 (-4.1%).
- Setup at 909 ps rose at every level (engine +27.1, line buffer +66.3, top +50.3 ps) and flat func to
  +35.13 ps; at 870 ps flat func rose to +14.12 ps. The top's worst hold rose from +8.5 to +14.1 ps.
- Standard-cell power on the workload fell from 32.29 to 23.34 mW, and the idle share rose from 8.8% to
  11.7%.

The top's ``ir`` item stayed open in every release. Sign-off 1.6d, tried again on each release's
databases, read the same 8.42 mV at ``u_engine0`` up to release 1.3, and 12.2 mV on release 2.0's outline,
where engine 0's centre lies farther from an M7 strap.

Release 2.1 mends two functional defects, the CCLM down-sampling at the block's left and top edges and the
gathered count after a picture one CTU row high, and times ``test_mode`` and ``scan_en`` as inputs in the
test modes (run record "Two defects and the test-mode constraints"). The reference model follows the
standard at the block edge, and two cases were added. The engine's east pins keep bands of their own, the
top repeats its last slew repair until it changes nothing, and the placed total rose by 1,054 cells.

Release 2.2 mends the tracker at the wrap of the global row at 2^16 (run record "The global-row wrap"). The
testbench, the case generator and the reference model gained the runs wrap and wrap_boundary, which
``make bench-wrap`` runs outside CI and sign-off. Only the top's RTL changed. The partitions' layouts equal
release 2.1's, the top's setup at 909 ps rose from +26.8 to +33.0 ps, its placed cells from 14,780 to 15,725,
and its ECO round's hold padding took its share from 0.36% to 1.55%.

Size figures
------------

Up to release 1.2 the README and the pending list gave sign-off's ``all_levels_cells``, a count of the
synthesised logic, as the placed total. They gave 129,438 from the release run of ``2866c94``, and from
release 1.1 on 129,380, the figure of releases 1.0 to 1.2. Sign-off's ``placed_cells``, added up over every
instance, come to 153,871 at 909 ps and 154,041 at 870 ps in release 1.1 (the top 15,560 and 15,566), and
to 153,592 and 153,756 in release 1.2 (the top 15,281 in both), and to 153,592 and 153,735 in release 1.3
(the top 15,281 and 15,332), to 133,639 and 133,800 in release 2.0 (the top 15,134 and 15,203), and to
134,693 and 135,040 in release 2.1 (the top 14,780 and 14,843), and to 135,638 and 136,242 in release 2.2
(the top 15,725 and 16,045).
These were read from the reports of the release runs. Release 1.0's reports were not read again. The sizes now stand in the specification, section
Levels and units.

CI on clean clones
------------------

``.ci/run`` ran with an empty HOME in a clean clone of each of these commits, and passed every time.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - commit
     - UTC
     - threads
     - note
   * - ``49ad7a8``
     - 2026-12-21, 18 minutes
     -
     - release 1.0's records
   * - ``c967d4b``
     - 2026-12-21, 11:24 to 11:46
     - 4
     - beside the release 1.1 run
   * - ``8172cfe``
     - 2026-12-21, 21:28 to 21:48
     - 4
     - the top's clock offsets on the global routes
   * - ``2cbb87a``
     - 2026-12-21, 22:47 to 23:11
     - 4
     - beside the release 1.2 run
   * - ``92a2cb3``
     - 2026-12-22, 02:35 to 02:53
     - 4
     - release 1.2's records
   * - ``c8ef5be``
     - 2026-12-22, 07:04 to 07:28
     - 4
     - the two new bench runs (24 minutes)
   * - ``b9934c2``
     - 2026-12-22, 14:44 to 14:58
     - 4
     - beside the release 1.3 run, on a machine set up anew (14 minutes)
   * - ``9a333e6``
     - 2026-12-22, 17:40 to 17:54
     - 4
     - release 1.3's records
   * - ``77e09be``
     - 2026-12-22, 22:03 to 22:26
     - 4
     - the area recovery's first changes and run C2
   * - ``44aff1e``
     - 2026-12-23, 01:08 to 01:23
     - 4
     - beside the release 2.0 run (15 minutes)
   * - ``ee938a8``
     - 2026-12-23, 03:15 to 03:29
     - 4
     - release 2.0's records
   * - ``f17287d``
     - 2026-12-23, 16:21 to 16:37
     - 4
     - beside the release 2.1 run
   * - ``3ca1912``
     - 2026-12-23, 22:58 to 23:14
     - 4
     - beside the release 2.2 run
   * - ``e7e6ff7``
     - 2026-12-24, 01:27 to 01:43
     - 4
     - release 2.2's records
   * - ``34aaa82``
     - 2026-12-24, 15:09 to 15:36
     - 4
     - the directed case ctu_top added to CI (27 minutes)
