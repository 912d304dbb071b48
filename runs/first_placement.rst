First placement
===============

Runs: ``make place-<level>`` on the working tree of 2026-12-20 from 16:29 to 16:53 UTC, 909 ps, slow
corner, scan flops in and stitched, 5% derates, 3% setup uncertainty, ideal clocks, wires estimated from
global placement. Slacks in ps.

Cause
-----

The first top placement missed by 2.57 ns. The worst path ran from the die port ``rec0_data[4]`` through
its port buffer to ``u_engine0/rec_data[4]``, with 100 fF on each side of the buffer::

    1  100.76  232.32   96.62  460.62 ^ rec0_data[4] (in)
              2219.55  733.02 1193.64 ^ input213/A (BUFx2_ASAP7_75t_R)
    1  105.43  575.08  533.92 1727.56 ^ input213/Y (BUFx2_ASAP7_75t_R)

The die pin and the engine pin were level with each other, but the buffer stood at (267.6, 372.7) um, in
the top's north-east corner. The platform's default macro halo of 10 um had made soft placement blockages
around every macro, which covered the whole 5 um west strip and the 12 um channel at the top, and the
10 um spines between the SRAMs in the partitions. The placer then put the strip's cells wherever it found
room.

Fix
---

- The macro placement halo is set to the keep-outs of the floorplan, 2 um in the partitions and 1 um at
  the top, which leave the strip, the channel and the spines open.
- The placer still spread a third of the 1,743 port buffers into the engines, whose edge shares its bins
  with the narrow strip. A step after global placement now moves every cell between a west die pin and its
  engine pin (the port buffer, the buffers behind it on the engine's branch, and the AND of rec{n}_ready)
  back into the strip, level with its pin. Moving the register copies of the gate enables there too made
  their input paths worse (-920), because their next-state term comes from the tracker in the north-east,
  so they are left where the placer puts them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - pitaya_engine WNS / TNS
     - pitaya_linebuf WNS / TNS
     - pitaya_top WNS / TNS
   * - 16:29 to 16:37, default halo
     - -40.0 / -1,858
     - +40.3 / 0
     - -2,570.7 / -1,107,652
   * - 16:39, halo at the keep-outs
     - -1.5 / -2.9
     - +43.0 / 0
     - -201.0 / -8,985
   * - 16:43, port cells moved into the strip
     -
     -
     - -158.3 / -3,012
   * - 16:53, final run of the round
     - +20.3 / 0
     - +43.0 / 0
     - -157.3 / -2,489

The RTL changed between the runs, and from 16:46 synthesis built for a 5% larger late derate, so the rows
compare the layout settings only roughly. In the final run the top's misses are RTL structure: the
AXI4-Lite ready outputs gated by the register-domain reset synchroniser, which leaves no time whatever the
layout (-157), the picture counter fed by the engines' pic_done (-154), and the gate-enable terms fed by
rec{n}_valid (-75). The paths are written up for the RTL authors.

Floorplan and scan checks passed at all three levels in the final run, and the placed netlists were proved
equal to the RTL.

Checks seen to fail
-------------------

Each check of this stage was run once on a bad input, on copies in a scratch folder of the build tree
(the ``CONSTRAINTS`` and ``FLOW_ARGS`` settings of the make include), and stopped the run:

.. list-table::
   :header-rows: 1

   * - bad input
     - caught by
   * - engine constraints without the output delays of trk_*
     - the constraints check after global placement (31 unconstrained endpoints)
   * - engine constraints with an input delay on a port that does not exist
     - the search of the stage logs for constraints that match nothing
   * - a register file mirrored in x (MX) in the placed engine database
     - the macro check after global placement
   * - a register file turned a quarter in a copy of the macro script
     - the power grid, which has no grid for that orientation
   * - the partition grid without its SRAM grid
     - the supply connectivity check after the grid (VDD and VSS cut off at eight macros)
   * - the placed engine DEF with a register file in FS, and MAX_ROUTING_LAYER M7
     - the floorplan check (routing_layers and macro_orientation failed, exit 1)
   * - a missing DEF, an unknown level
     - the floorplan check (setup failed, exit 1)
   * - the placed line buffer netlist with one AND2 changed to an OR2
     - the equivalence check (not equivalent, exit 1)

None of these bad inputs is kept.

Not checked
-----------

- Legal placement is not part of this stage. Legalising the final top (detailed placement, as a trial)
  moved cells up to 40.8 um out of the engines' edges and took the top to -305.4 / -5,432; the partitions
  stayed near their figures (engine +17.6, line buffer +45.5).
- No clock tree, no hold, no routing.
