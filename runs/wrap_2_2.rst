The global-row wrap
===================

Global rows count on across pictures and wrap at 2^16 (interface specification, Commands). Row g+1 may
gather range k only after row g has written back ranges 0 to k or finished its row. An 8K picture is 34 CTU
rows high, so the row number wraps after about 1,930 pictures, about 32 seconds at 60 pictures a second, and
a decoder that runs without a core reset reaches it.

Defect
------

Release 2.1 (``f17287d``) decided "no row before this one" from the row number alone. The tracker gave
pred_written 127 to every row 0, and its gathered-count walk took every row below 0 as done. After the wrap
rows 0 to 3 have rows 65,532 to 65,535 before them, so:

- a wrapped row 0 gathered at once, before row 65,535 had written back, and built its reference arrays from
  whatever the line buffer held;
- a row 0 that is the first row of a picture wrote back before the previous picture's last row, on row
  65,535, had gathered the samples that the write-back overwrites.

The defect was found by reading the RTL in release 2.1 and listed as a weakness. Nothing limits the number
of pictures between core resets, so it is a functional defect on a legal command stream.

Tests
-----

The testbench gained two runs, ``+test=wrap`` and ``+test=wrap_boundary`` (testbench README, Runs). Each
replays the case wrap_rows (four one-row pictures, one per engine) 16,383 times without a core reset, every
beat and the counters checked each time, up to global row 65,532. The case generator and the reference model
take a first global row for the cases that follow:

- wrap: a 3x4 picture on rows 65,534, 65,535, 0 and 1, with row 65,535 held for 6,000 cycles before its
  first ref, so row 0 must wait for its write-backs;
- wrap_boundary: a 3x4 picture that ends on row 65,535 and a 3x3 picture from row 0, with row 65,535 held
  before it has gathered range 2, so the first row 0 must not write back range 1 yet.

Each run is about 28.8 million cycles, about 7 minutes in Verilator and 14 to 15 in the four-state
simulator, so both stay out of sign-off and CI (``make bench-wrap``). Results on copies of the tracker, in
Verilator:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - tracker
     - wrap
     - wrap_boundary
   * - release 2.1
     - ``ref0 beat 68 of block 4 (g 0 c 0 x 0 y 0 S 64 cclm 1) mismatch: sample 0 expected 828 got 613``
       (row 65,534's sample in place of row 65,535's, every lane)
     - ``ref3 beat 97 of block 5 (g 65535 c 1 x 64 y 0 S 64 cclm 0) mismatch: sample 0 expected 764 got
       775``
   * - mended, the new bit held at 0
     - stops at the assertion ``written_from_row_above``, 140 cycles before that beat
     - not run
   * - mended pred_written, walk as in release 2.1
     - not run
     - stops at ``gathering_predecessor_passes_own``; built without assertions, fails at the same beat as
       release 2.1
   * - mended (``34c7e81``)
     - BENCH PASS, 28,794,743 cycles
     - BENCH PASS, 28,797,571 cycles

``make bench-wrap`` runs both in the four-state simulator. In a checkout of ``6c48437`` (the bench and the
target, with the tracker of release 2.1) both runs fail there with the same first lines as above (2026-12-23,
23:17 to 23:32 UTC, 2 threads each). On the mended RTL both pass (working build, 22:58 to 23:12 UTC). The
twelve sign-off runs pass on the mended RTL with unchanged cycle counts, and the existing cases are
unchanged (``make cases-check``, 15 of 15).

Mend
----

Engine e reaches a wrapped row 0 to 3 only after its own row 65,532 to 65,535, because every row number is
used in turn. The tracker keeps one bit for each engine, set once the engine has held a row of 4 or more and
cleared by the core reset, and gates both decisions with it. The 16-bit relation compares, which already
work modulo 2^16, decide for wrapped rows as for any other. A synthesis of the tracker alone with its units
kept apart gives 912 cells against 888. The assertion ``written_from_row_above`` is new, and the two
gathered-count assertions now also judge wrapped rows 0 and 1.

The RTL freeze moves to ``34c7e81``. The engine and line-buffer RTL did not change, and their layouts came
out the same as in release 2.1. The top was built again and signed off with the ECO to 870 ps on the new
databases (run record Release 2.2).

Not covered
-----------

- The walk of a first row on global row 1 or 2 past one-row pictures across the wrap. It needs a third run
  of the same length (testbench README, Not covered).
- Row 3 after the wrap: neither run reaches it (wrap_boundary ends on row 2), so the bit of engine 3 is
  only ever seen at rows after a core reset.
- The two wrap runs use no stalls, no eager engines and no CCLM in the replayed pictures.
- The two part-mended copies ran in Verilator only. The line-buffer ordering models still leave out the
  wrap.
