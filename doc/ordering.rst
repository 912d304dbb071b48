Line buffer ordering
====================

Four engines share one luma row and one chroma row in the line buffer. Row r writes back the bottom row of each CTU
after reconstructing it, and row r+1 gathers that data as its above row. The tracker decides when each gather and
write-back may go, so that no row overwrites samples that the row below has not yet read. A 128-sample range is not a
whole number of 12-sample words, so neighbouring ranges share a word at every CTU edge where 128c mod 12 is not 0.

We checked the tracker's rules in two Murphi models before the tracker and line-buffer RTL were written. The rules under
check are those of the specification:

* Row g may gather range k only when its predecessor's written count is at least k+1 (127 means all done).
* Row g may write back CTU c only when the gathered count passed to it is at least c+2, or is 127. For the first row of
  a picture the predecessor is the last row of the previous picture.
* A row that gathers passes on its own gathered count. A first row gathers nothing and passes on the gathered count
  that its own predecessor passes to it, so through any run of one-row pictures the count comes from the last row that
  gathers. The tracker makes this pass-through from each engine's row, first-row flag and counts on the top's
  free-running clock, so it goes on while the engine of a one-row picture has its clock stopped.
* The tracker compares rows as global rows that run on across pictures. For the written count a predecessor already on
  a later row counts as all done. For the gathered count the tracker goes on past it to the engine before, because
  it can no longer tell whether the finished row was a first row. The walk ends with all done at global row 0, or when
  it is back at the asking engine after three hops, because every row before that has finished.
* The first row of a picture does not gather. The last row of a picture does not write back.

Models
------

``model/ordering/tracker.m`` holds the command stream, dispatch, the engines, the tracker and the line buffer as agents
that exchange messages over one-place channels. The messages are picture start, row command, row start and finish,
gather request, grant and done, write-back request, grant and done, and the line buffer's read, read data, write and
acknowledge. A message that the receiver's state does not expect is an error. The line buffer is kept at range level.
Each range has a body, and each shared word has one part per range. Reads and writes of a range are atomic.

``model/ordering/pipeline.m`` clocks the same system edge by edge through the gather pipeline of the specification:

========  ==========================================================
edge      register
========  ==========================================================
0         engine request, loaded only in the engine's slot
1         top channel request, owner from the slot counter (mod 4)
2         SRAM address and data captured, write done, read data out
3         three words after bank select
4         16-sample window after the rotate
5         top channel response
6         engine response
========  ==========================================================

There are no stalls or bypasses beyond the wait for the engine's own slot. Luma words keep their real geometry, so
write-backs and windows touch the same shared words as in the RTL:

=====  ===============  ============================================================
range  words            shared words
=====  ===============  ============================================================
0      0 to 10 (11)     word 10 holds samples 120 to 127 of range 0 and 128 to 131 of range 1
1      10 to 21 (12)    word 21 holds samples 252 to 255 of range 1 and 256 to 263 of range 2
2      21 to 31 (11)    none, because 384 is a word boundary
3      32 to 42 (11)    wide configuration only, word 42 runs past the picture
=====  ===============  ============================================================

The first word of a write-back is merged with the tail register, and the last word with the above-right register, which
holds window 0 of the last gathered range. A first row has gathered nothing, so it writes junk there. Sample values are
abstracted to a tag that names the global row and the range that wrote them. The rotate looks up each of the 16
samples of a window and passes on one tag, or a mixed marker when they differ.

Each model has constants for its size and a ``FAULT`` constant that selects one deliberate error. The height of
each picture is set on its own (``PICTURE_0_ROWS`` to ``PICTURE_3_ROWS``, for two to four pictures), so a picture one
CTU row high can stand between two others. ``FAULT = 1`` is a weaker boundary rule, under which row 0 of a picture
writes back CTU c once the previous picture's last row has gathered range c.

Checks
------

* Ownership. A write never changes a sample that the next row of the same picture still needs, and never puts an older
  row's sample over a newer row's. In the pipeline model a sample is needed until the window that holds it has passed
  the SRAM for the row below.
* Data. Every gathered range or window holds the tag of the row above and of the same range.
* Order. The predecessor's whole write-back of range k reaches the SRAM before any window of range k is read. The
  whole gather of range c by the last earlier row that gathers passes the SRAM before any word of range c is written.
  One-row pictures in between are skipped.
* Deadlock. The property "every row finishes" must stay reachable from every state (rumur's liveness), which also
  catches a livelock of the free-running clock. The tracker model also uses rumur's check for states with no enabled
  rule.
* Slots, in the pipeline model. There is one request a cycle, and every request comes from its owner's slot.
* Tracker view, in the pipeline model. The gathered count that the tracker passes to an engine never falls while the
  engine stays on one row. A delayed copy of the view is then never ahead of the real one.

Sizes and results
-----------------

The base size is two engines, three CTU columns and two pictures of two rows. That is the smallest size at which
requests meet on the line buffer and a picture boundary occurs. With two engines the second-last row of one picture and
row 0 of the next run on the same engine, so we added three-engine and four-engine configurations. The short
configurations put a picture one CTU row high between two others, on four engines:

* short has pictures of 3, 1 and 2 rows.
* short-reuse has pictures of 2, 1 and 4 rows. The engine of the one-row picture (row 2) finishes at once and can
  start row 6 while rows 1 and 3 still run.
* short-pair has two one-row pictures in a row (2, 1, 1 and 2 rows), so the walk from row 4 takes all three hops.

The figures below come from one run of ``make -C model/ordering -j2`` (rumur 2025.02.02, ``cc -std=c11 -O2 -mcx16``,
two verifier threads). The whole run took 4 min 41 s.

====================  =======  ==========  =======  ==============  =========  =======
configuration         engines  rows        columns  request holds   states     time
====================  =======  ==========  =======  ==============  =========  =======
tracker               2        2 x 2       3        (interleaved)   4,967      0 s
tracker-e3            3        2 x 2       3        (interleaved)   18,942     1 s
tracker-wide          4        3 x 2       4        (interleaved)   707,945    17 s
tracker-short         4        3, 1, 2     3        (interleaved)   552,625    15 s
tracker-short-reuse   4        2, 1, 4     3        (interleaved)   748,437    18 s
tracker-short-pair    4        2, 1, 1, 2  3        (interleaved)   654,313    14 s
pipeline              2        2 x 2       3        no              14,836     0 s
pipeline-hold         2        2 x 2       3        yes             43,022     2 s
pipeline-e3           3        2 x 2       3        no              30,517     1 s
pipeline-no-merge     2        2 x 2       3        yes             43,022     2 s
pipeline-wide         4        3 x 2       4        yes             1,152,185  106 s
pipeline-short        4        3, 1, 2     3        yes             326,926    23 s
pipeline-short-reuse  4        2, 1, 4     3        yes             375,781    35 s
pipeline-short-pair   4        2, 1, 1, 2  3        yes             295,012    24 s
====================  =======  ==========  =======  ==============  =========  =======

Every configuration passes. "Request holds" lets an engine keep a ready request back for any number of slots. The
no-merge configuration turns the above-right merge off. The tracker view check takes about half the time of each
pipeline run. The same run shows each check failing on its fault:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - run
     - fault
     - check that fails
   * - tracker-weak, pipeline-weak
     - the weaker boundary rule
     - ownership
   * - tracker-weak-e3, pipeline-weak-e3
     - the same, three engines
     - ownership (older row over newer)
   * - tracker-no-gather-wait, pipeline-no-gather-wait
     - gather without the gather rule
     - order
   * - tracker-no-writeback-wait, pipeline-no-writeback-wait
     - write-back without waiting for gathers
     - order
   * - tracker-no-done-clause, pipeline-no-done-clause
     - write-back rule without "or all done"
     - deadlock and liveness
   * - tracker-stale-data, pipeline-stale-data
     - write-back carries the row above
     - data
   * - tracker-early-finish
     - row finish sent before the last write-back
     - unexpected message
   * - pipeline-early-row
     - trk_row moves on before the last write-back
     - order
   * - pipeline-early-count
     - written count raised at the first word
     - order
   * - pipeline-late-slot
     - engine acts a cycle after its slot
     - slot
   * - pipeline-no-slot
     - engine ignores its slot while gathering
     - one request a cycle
   * - pipeline-range-offset
     - window offset ignores 128c mod 12
     - data
   * - pipeline-no-tail-merge
     - first word not merged with the tail register
     - ownership
   * - tracker-first-row-done, pipeline-first-row-done
     - a first row reports all gathered at once
     - order
   * - tracker-later-row-done, pipeline-later-row-done
     - the walk ends as all done at a predecessor on a later row
     - order
   * - tracker-short-walk, pipeline-short-walk
     - the walk stops one hop short of the asking engine
     - order
   * - pipeline-later-row-zero
     - the walk reads a predecessor on a later row as not started
     - tracker view

Not every "unexpected" branch of the tracker model was driven by a fault. Only the row-finish branch was seen
to fail.

Findings
--------

The weaker boundary rule fails. In the pipeline model with two engines, row 0 of picture B reconstructs CTUs 0 and 1
while the last row of picture A is still on CTU 0. A's last row has gathered ranges 0 and 1, so the weaker rule lets B
write back range 1. Its last word, word 21, carries junk in samples 256 to 263, which A's last row has not yet
gathered (launch 253 edges after reset, SRAM two edges later). The message model finds the same fault one range
earlier, at word 10. With three engines the model also finds the other half of the case. A's second-last row writes
back range 2 after B's row 0 has written range 1, and its tail register puts A's samples 252 to 255 over B's (launch
177 edges after reset). With the rule of the specification, B's write-back of range 1 waits for A's last row to gather
range 2, and that gather waits for A's second-last row's write-back of range 2. All configurations pass with it.

The write-back wait only binds at a picture's first row. In a separate run by hand, with the condition removed for rows
that gather, both models reached exactly the same states at the base and at the widest size, because the gather rule
implies the condition there. The uniform rule therefore costs nothing.

The above-right merge has no observable effect. The upper samples of range c's last word belong to row r-1. Their only
reader is row r itself, which gathered range c+1 before CTU c. The pipeline model passes with the merge turned off at
the base size, and at the widest size in a separate run by hand (1,152,185 states, no error). The tail-register merge
is needed. Without it, row r+1 can gather range c-1 after row r has written back range c, and the samples of the
shared word are lost.

A first row that reports all gathered at once fails as soon as a one-row picture stands between two others. In the
pipeline model with pictures of 3, 1 and 2 rows, row 3 is the whole one-row picture. It gathers nothing and writes
nothing back, so row 4 (row 0 of the third picture) sees 127 and writes back range 0 while row 2, the last row of the
first picture, has not gathered it (launch 161 edges after reset). In runs by hand on the message model, the same
fault shows as a write-back that destroys samples which the next row has not gathered when the order check is taken
out, and as a gathered range that does not hold the row above when the ownership check is taken out as well. The
pass-through makes row 4 wait for row 2's gathers, and all configurations pass with it.

The walk must go past a predecessor on a later row. In short-reuse the engine of the one-row picture finishes row 2 at
once and starts row 6. If the walk stopped there with all done, row 3 would write back range 0 before row 1 has
gathered it (pipeline model, launch 20 edges after reset). The 3, 1, 2 sequence cannot show this, because it
has no row 7. Where the finished row is one that gathers, going on past it costs nothing. It passed on 127 before its
engine moved on, and the view check shows that the answer does not fall after that.

The walk needs all three hops. In short-pair a walk that stops after two hops with all done lets row 4 write back
range 0 before row 1 has gathered it.

In every configuration the gathered count that an engine sees never falls while it stays on one row. A walk that
reads a predecessor on a later row as not started breaks this at once.

Three rules that the RTL must keep were each shown necessary by a counterexample:

* trk_row must not move to the next row before the last write-back word of the current row is issued. Otherwise the
  successor sees a predecessor on a later row, counts it as all done, and gathers the last range before it is written.
* A range is counted as written when the request for its last word is launched, and as gathered when the request for its
  last window is launched, or later. Windows advance 16 samples a slot and words only 12, so a reader released at the
  first word overtakes the writer.
* The all-done value must pass the write-back comparison for the last column. 127 does so for every column. A count that
  stops at W needs the explicit "or all done" clause, or the last CTU of every row waits forever.

Decisions
---------

* The tracker takes each engine's first-row flag together with its row and counts. An engine keeps all of them while
  its clock is stopped, and the models keep the tracker entry of an idle engine as it was.
* The pass-through view depends on the rows of up to three other engines, not only on the engine's own. Because the
  view never falls within a row, register stages on it only add delay, provided each engine's row, flag and counts
  pass through the same stages.
* Counts rise at the launch of the last word or window in the pipeline model, which is the earliest safe point because
  the pipeline is in order. The message model reports them after the line buffer's acknowledge.
* A successor sees a count from the next cycle on, and an engine that starts a row sees the view for its new row at
  once. Extra register stages on a count within one row only add delay, which keeps the ordering safe. After a row
  change, however, a delayed view still shows the old row's answer, often 127, and the models do not cover this. The
  engine must ignore pred_* until the view for its new row has arrived. We did not check throughput.
* An engine gathers for CTU c (ranges c+1, plus range 0 at c = 0), waits for every response, reconstructs, and writes
  back CTU c before it gathers for CTU c+1. It starts its next row after the last write-back word of its current row.
* The write-back rule is tested before every word. The counts only rise, so this is the same as testing at the first
  word.
* Engine 0 has slot 0, and the other engines take the following slots at every spacing that fits, one start state each.

Not covered
-----------

* The chroma row. It has the same geometry at words 640 to 1279 and follows the same rules, but one engine's luma and
  chroma write-backs sharing its request port are not modelled.
* Engine internals (blocks, reference build, CCLM), which are reduced to a reconstruct step of any length, and the
  corner and CCLM neighbour samples, which come from ranges already gathered.
* The dispatch FIFOs and the command stream's wavefront order. An idle engine may start its next row at once, which is
  a superset of legal streams.
* One engine overlapping the write-back of CTU c with its gathers for CTU c+1.
* The tracker's register stages between trk_* and pred_*, and so the stale view right after a row change.
* Resets, clock gating, row numbers wrapping at 16 bits, and widths other than 3 and 4 CTUs. The short configurations
  are 3 CTUs wide.
* Three one-row pictures in a row, which needs five pictures. On four engines the walk then passes three first rows
  and ends back at the asking engine.

Bench tests
-----------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - test or assertion
     - covers
   * - Back-to-back pictures 3, 4 and 5 CTUs wide, with the last row of the first picture held after its first CTU
       while the next picture's row 0 runs ahead. Every reference array is compared with the model.
     - weak boundary rule (words 10 and 21)
   * - As above, with the second-last row held before its last two write-backs.
     - older row over newer row
   * - Pictures of 3, 1, 2 and 2 rows, one CTU wide, with engine 1 held for 6,000 cycles before its first ref. The
       engine of the one-row picture moves on to a row of the fourth picture while rows 1 and 2 are held. Every
       reference array is compared with the model. Tracker assertions gathering_predecessor_passes_own and
       first_or_left_row_bounded.
     - first row passes on its predecessor's gathered count, walk past an engine on a later row
   * - Columns 0 to 4, with row r+1 held so that it gathers range c-1 after row r has written back range c.
     - tail merge, window offset
   * - An engine's next-row commands queued while its last write-back waits. Assertion that trk_row does not change
       until trk_written is 127.
     - trk_row held to the last write-back
   * - Assertion that trk_written and trk_gathered rise no earlier than the last word or window request of the range.
     - counting at the last request
   * - Every row, including the first after reset, finishes its last column within the bench timeout.
     - all-done clause
   * - Assertion that each engine requests only in its slot and has its response exactly six cycles later.
     - slot discipline
   * - Coverage point that a write-back wait is seen only at a picture's first row.
     - write-back wait binds at first rows
   * - An engine starts a row while its new predecessor is far behind (old view 127, new view 0). Assertion that no
       request depends on pred_* before the view for the new row has arrived.
     - stale tracker view (not modelled)

Running
-------

``make model`` runs ``make -C model/ordering``, which writes variants of the two models into ``build/ordering``,
translates them with rumur, compiles them and runs them. A passing configuration must end with "No error found". An
expected failure must report an error and its expected message, so a fault that the models stop finding fails the
run. Failures are searched with one thread so that their traces repeat. The run is not part of CI.
