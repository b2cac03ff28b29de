Mutants and their survivors
===========================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control logic at each
level. The draw follows the text of the RTL, which did not change from the first run until commit
23a3ada, so every run of the first table judged the same mutants. The repaired RTL of commit 23a3ada
gives a draw of its own (section The repaired RTL's draw, below). The first run is from a clean clone
of commit 689f5e8 (``bash .ci/run``). The runs of commits cad911d and eff959a were made with ``signoff
run --only mutants -j 2`` on each level, the second together with lock, design, bench and coverage,
which all passed.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - 689f5e8 and cad911d
     - eff959a
   * - ocu_slice
     - all modules
     - 28 of 30 (survivors 3 and 8)
     - 28 of 30 (survivors 3 and 8)
   * - ocu_slice
     - control logic
     - 19 of 20 (survivor 100)
     - 19 of 20 (survivor 100)
   * - ocu_cluster
     - all modules
     - 27 of 30 (survivors 7, 24 and 29)
     - 29 of 30 (survivor 7), 28 of 30 by the design's own bench
   * - ocu_cluster
     - control logic
     - 19 of 20 (survivor 94)
     - 19 of 20 (survivor 94)

Both levels passed their bars (85% and 70%) in every run, also without the extra bench, which does not
count at a release. Coverage stayed at 100% of lines and branches at both levels. The mutant check took
433 s on the slice and 573 s on the top at eff959a, against 112 s and 351 s at cad911d, on a machine
shared with other runs (load average about 12 on 15 cores). None of the survivors was removed by
changing the design. The top's report at eff959a gives::

    24,all,caught,"test=meet,seed=6","rtl/ocu_summary_update.sv:129: bit 2 of a constant inverted in
        'entry_lane[e] == 3'(l)', in the logic of u_slice3.u_summary_update.g_lookup[6].found ..."
    29,all,caught,"ocu_tb.test=count_carry,seed=11","rtl/ocu_sample_count.sv:205:
        u_slice3.u_sample_count.upper_ones[229] stuck at 0 ..."
    note: all: 93.3% by the design's own bench alone, which is what binds at a release

Tests added
-----------

Cluster survivor 29 holds a carry term of the 40-bit count's increment at 0, in the prefix AND of the
two top bits that detects the saturated count. It shows only in counts near 2^40, and a beat adds at
most 64, so no run of the bench could reach it through the depth-result links. The ``count_carry`` run
loads the counter words of 34 slots in every slice just below each power of two from 2^8 to 2^40 and
at the maximum, and counts them across the carry and into saturation (*Interface and behaviour*,
section Sample counting). The first beat reads the loaded word and the following beats take the
bypass at distances 1, 2 and 3. The bench may not reach inside the design, so the run is an extra bench
of each level, with a loader bound to the register-file model. The mutant runs flatten the design into
escaped names, and the bound loader finds the model by module name in both forms.

Cluster survivor 24 inverts bit 2 of the lane constant in the lookup of lane 6 of slice 3 for entry 2
of the update buffer. That lane then misses its own update in entry 2, which the free order of updates
and requests permits, but it also takes the bound of a lane 2 tile buffered in entry 2 at the same word.
A visible tile can therefore cull with another tile's bound, which is a wrong verdict. The earlier case
for pending updates did not put a lane 2 update into entry 2 of slice 3 while lane 6 tested a visible
tile. The ``meet`` run now fills the first six entries of an empty buffer in a rotated order while
aligned requests keep every bank busy, so every lane's tile is looked up from each of those entries
while the tile of one lane is visible.

Cluster survivor 7 holds the eighth entry of the request FIFO of slice 1 at its old value instead of
loading an arriving request. The ``backpressure`` run now holds requests that need a second bank cycle
in every slice while update drains take every other cycle, and every slice holds seven requests (a
probe copy of ``ocu_cull_in`` printed the deepest fill). The probe showed that the random runs already
reached seven in some slices, and the new phase brings all four there. The eighth entry is never loaded,
in this or in any other run. A credit returned by a completed request reaches the slice again as a request only
five cycles later, after the slice's credit register, the spine's landing flop, the counter, the
request register and the slice's port register. A drain stall never lasts two cycles, so the slice
completes a request at least every four cycles, even one with a second bank cycle, and at least one of
the eight credits is therefore always on its way back. The FIFO and the slice's port register never
hold eight requests together, and the eighth entry is loaded only when a request arrives at a FIFO
that holds seven.

Each new case was seen to fail on a patched copy of the RTL in the build folder, run through a
sign-off configuration of its own:

.. list-table::
   :header-rows: 1

   * - case
     - patched copy
     - first failure
   * - ``count_carry``
     - prefix term of the two top bits held at 0
     - slot 32: sum 446, expected 4,398,046,511,100
   * - ``count_carry``
     - level-5 prefix term at column 24 held at 0
     - slot 24: sum 489, expected 17,179,869,673
   * - ``backpressure``
     - bit 12 of z inverted in the seventh FIFO entry
     - cycle 4,018, in the FIFO phase, with no failure earlier in the run
   * - ``meet``
     - survivor 24 rebuilt in slice 3 alone
     - cycle 12,300, in block 6 of the new case

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - finding
   * - slice 3
     - ``u_cull_in.pass_epoch_ok`` stuck at 1
     - The two epoch checks differ only when the slice's epoch changes at the edge between a pass and
       the lanes' capture, to the stamped epoch of a request that was issued under another. The slice's
       epoch follows the stamping epoch by two cycles, and a request is issued at least two cycles after
       its acceptance, so the stamp can differ at issue only through a clear accepted after the request,
       and can match again one cycle later only after four clears. The sweep of one of those clears then
       still runs, since a request leaves its FIFO within about 30 cycles of its acceptance and a sweep
       takes 256, so the pass is marked for the sweep, and the change at
       the capture restarts the sweep at word 0. No word counts as swept, every lane reports visible,
       and the outputs are those without the mutant. The specification also allows either the old or the
       neutral summaries to a request accepted before a clear. The four clears in consecutive cycles of
       the ``backpressure`` run did not catch it either.
   * - slice 8
     - the epoch register of ``u_slice_init`` loses its reset
     - The register loads ``cfg_epoch`` in every cycle, and the port register of ``cfg_epoch`` is reset,
       so the epoch is 0 after the second edge of the reset. A reset lasts at least four cycles, and
       every register that reads the epoch is held in reset meanwhile. No test can separate it.
   * - slice 100
     - bit 4 of the sweep's word counter inverted
     - The sweep visits the words of each block of 32 in another order and still writes every word. Its
       order is free, and a lane that counts a word as swept too early or too late changes nothing that
       is specified: during the sweep every update of the new epoch is less than 300 cycles old, so a
       tile may test visible, and a buffered update that serves a lane early carries the new epoch's
       bound.
   * - cluster 7
     - the eighth entry of the request FIFO of slice 1 never loaded
     - The credit loop never lets the FIFO hold eight requests (see above), so the entry is never used.
   * - cluster 94
     - the update buffer's drain pointer advances on every cycle
     - Changes only the order of drains, which has no specified bound.

Not checked: the slice 3 and cluster 7 arguments rest on a reading of the RTL's credit loop, stall rule
and sweep, and no proof of them was run. ``signoff run --only bench`` runs the design's own bench alone,
so the ``count_carry`` run was seen to pass only in the coverage and mutant checks.

Release 1.1: a query command in the waiting entry
-------------------------------------------------

A mutant run on the patched RTL at another draw than the configuration's reported a survivor in
``ocu_cmd_decode``: ``wait_draw`` stuck at 1 in ``if (head_free)``, the hold path of the waiting entry's
draw flag (line 159 of release 1.0's RTL, which has the same survivor). The mutant sets ``wait_draw``
whenever the waiting entry is taken and the decode register is stalled, so a QUERY_BEGIN or QUERY_END
that waits more than one cycle behind a held command leaves the decode register as a draw as well. If
``fe_`` has room in that cycle, the phantom draw gives an extra verdict. The bench never lifted a hold
on ``fe_`` for longer than a cycle while a query command waited, so the phantom draw was always dropped.

``test_backpressure`` of the patched bench now ends with ``held_query_commands``. Unpredicated draws are
offered on a held ``fe_``, then a QUERY_BEGIN (or a QUERY_END for a slot opened before the hold), then one
more draw, and the number of draws grows until every command is taken and ``cmd_ready`` is low (11
draws). ``fe_ready`` is then raised for good. A third case holds a QUERY_END behind a full retire queue
with ``fe_`` free and puts a second QUERY_END behind it. Each case checks every draw's kind and that the
number of draw verdicts on ``fe_`` equals the number of draws.

.. list-table::
   :header-rows: 1

   * - ``+test=backpressure +seed=9``
     - bench before
     - bench with ``held_query_commands``
   * - patched RTL
     - BENCH PASS, 4,602 cycles
     - BENCH PASS, 7,246 cycles
   * - patched RTL with the mutant, made by hand
     - BENCH PASS
     - BENCH FAIL, 10 errors

::

   BENCH FAIL cycle 5428: QUERY_BEGIN behind 11 draws on a held fe_: 13 draw verdicts on fe_ for 12 draws
   BENCH FAIL cycle 6276: QUERY_END behind 11 draws on a held fe_: 13 draw verdicts on fe_ for 12 draws
   BENCH FAIL cycle 7674: QUERY_END behind a QUERY_END that waits for a full retire queue: 2 draw verdicts on fe_ for 1 draws

The hand-made copy was proved equal to the mutant at Yosys's process cell by an equivalence check in
Yosys. With the new part every run of the patched bench passes, and ``signoff run --only
design,coverage,mutants`` on the changed top's configuration gave 100% of lines and branches and the
same survivors at the configured draw (7 and 94). The case that puts a command in the waiting entry needs
the third command to be taken before ``cmd_ready`` falls, which the interface allows but does not
require, and the part fails loudly if that stops happening. Gatesim with the new part passed in
run R6 (24 of 24 items on the changed top), and the release 1.0 bench, which is frozen, still lets this
mutant through.

The repaired RTL's draw
-----------------------

The repairs of commit 23a3ada changed the text of ``ocu_sample_count``, ``ocu_dr_in`` and the spine's
retire and ``fe_`` logic, so the draw changed with them. Each run below is a full ``signoff run`` of the
slice, with the bench of the commit named.

.. list-table::
   :header-rows: 1

   * - draw
     - run R8, bench of 23a3ada
     - run R9, bench of a80a5b1
     - run R9 record, bench of e6d3ff7
   * - all modules
     - 27 of 30 (survivors 3, 6 and 8)
     - 28 of 30 (survivors 3 and 8)
     - 28 of 30 (survivors 3 and 8)
   * - control logic
     - 17 of 20 (survivors 100, 102 and 105)
     - 18 of 20 (survivors 100 and 105)
     - 19 of 20 (survivor 100)

Survivors 3, 8 and 100 are those of the first draw, with the findings above. Survivors 6 and 102 drop
the match of a sample beat of the asked slot in ``ocu_dr_in`` (its second half and its buffer), and the
bench parts added after commit 23a3ada (``late_beats`` among them) catch both.

Survivor 105 holds ``slot_busy_next`` at 1 in the term that sets ``sample_hold``, so the slice never
holds sample beats in the cycle before its readout. The readout then waits for a cycle without a beat,
and a stream of beats of other slots delays the query's result until the stream stops, against the
rule that a readout costs the link at most one beat. No run offered beats in every cycle for long
enough. The ``readout_stream`` part of ``+test=meet`` (commit 69a4b88) offers sample beats of another
slot on one link and then on all four in every cycle for 400 cycles, ends four queries meanwhile, and
requires each result within the quiet retire time plus 2 cycles and each link to lose at most one beat
a readout. On a copy of the RTL with the mutant made by hand it fails::

   BENCH FAIL cycle 1157: readout stream, links 0001: slot 41 no result 360 cycles after its QUERY_END, bound 17 (quiet retire 15 plus 2); beats of other slots must not hold back a readout

On the RTL the results came within 16 cycles, and each streamed link lost 4 beats of 400 for the
4 readouts.

At the top, the record run of commit 7ab74c5 caught 29 of 30 mutants and 19 of 20 in control logic, with
survivors 7 and 94 of the findings above.
