Margins at 870 ps before the ECO
================================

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

Not run: any ECO round, and the other checks at 870 ps.
