Interface and behaviour
=======================

The occlusion-query and early-cull cluster (``ocu_cluster``) answers coarse-cull requests from the
rasterizer, counts depth-passing samples for occlusion queries, retires the queries in order and decides
predicated draws. It contains four slices (``ocu_slice``, instances ``u_slice0`` to ``u_slice3``) and the
spine logic between them. The GPU has four clusters, and the same design serves each of them. The whole
cluster runs on one clock, ``clk``, with one synchronous reset, ``rst_n``.

This document gives what is seen at the ports of both levels and the outcome of every case in which two
requests meet on one address or resource. Timing is stated in cycles of ``clk``. A transfer on a
valid/ready interface happens in a cycle in which valid and ready are both high at the rising edge that
ends it. A sender keeps valid high and its data unchanged until the transfer. The cluster does so on
``cc_vrd_``, ``fe_`` and ``qr_``, and requires it on ``cc_req_``, ``cmd_`` and ``drK_``. "Cycle n" is the
cycle that ends with rising edge n.

Screen, clusters and slices
---------------------------

The screen is 256 x 128 tiles of 16 x 16 pixels. Tile (tx, ty) belongs to cluster ``ty mod 4`` and, in
that cluster, to slice ``tx mod 4``. The cluster learns its number from the ``cluster_id`` strap and each
slice its own from ``slice_id``. Inside a slice the local tile is (lx, ly) = (tx / 4, ty / 4), 64 x 32
tiles, and its local tile number is ``{ly[4:0], lx[5:0]}``.

Each slice keeps a summary of every local tile: the least (``zmin``) and greatest (``zmax``) 16-bit depth
in the tile. The summaries are held in four banks of 256 words of 64 bits. A tile lives in bank
``{ly[0], lx[1]}``, word ``{ly[4:1], lx[5:2]}``, and half ``lx[0]`` of the word (half 0 is bits 31:0). A
half holds ``{zmax, zmin}``, with ``zmin`` in the low 16 bits.

The neutral summary is ``zmin`` = 0x0000 and ``zmax`` = 0xFFFF. It never culls in either compare
direction. Every summary is neutral after reset and after a summary clear.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     - north, spine centre line
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``cluster_id``
     - in
     - 2
     - north
     - strap: the cluster's number, constant while the clock runs
   * - ``cc_req_valid``, ``cc_req_ready``, ``cc_req_data``
     - in, out, in
     - 1, 1, 48
     - north end of the spine
     - coarse-cull request
   * - ``cc_vrd_valid``, ``cc_vrd_ready``, ``cc_vrd_data``
     - out, in, out
     - 1, 1, 24
     - north end of the spine
     - coarse-cull verdict
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 64
     - north
     - command link: draws, queries and configuration
   * - ``fe_valid``, ``fe_ready``, ``fe_data``
     - out, in, out
     - 1, 1, 32
     - north
     - draw verdicts and replays to the front end
   * - ``drK_valid``, ``drK_ready``, ``drK_data`` (K = 0 to 3)
     - in, out, in
     - 1, 1, 118
     - west for K = 0, 1; east for K = 2, 3
     - depth results of the depth-test unit next to slice K
   * - ``qr_valid``, ``qr_ready``, ``qr_data``
     - out, in, out
     - 1, 1, 64
     - south
     - query results to the memory writer
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - south
     - scan chains: 0 to 3 in the spine, 4K+4 to 4K+7 in slice K

Every port is registered next to its pin. In the functional mode the input and output budgets are 650 ps
for ``cc_``, 500 ps for ``cmd_`` and ``fe_``, 400 ps for ``drK_``, 450 ps for ``qr_`` and 500 ps for the
other ports. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Coarse-cull request (``cc_req_data``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:38
     - tag
     - returned in the verdict
   * - 37:30
     - tx0
     - first tile column, 0 to 255
   * - 29:23
     - ty0
     - first tile row, 0 to 127
   * - 22:19
     - width_m1
     - width in tiles minus one (1 to 16 tiles)
   * - 18:16
     - height_m1
     - height in tiles minus one (1 to 8 tiles)
   * - 15:0
     - z
     - nearest depth of the primitive

The request covers the tiles (tx, ty) with tx0 <= tx <= tx0 + width_m1 and ty0 <= ty <= ty0 + height_m1.
Tiles with tx > 255 or ty > 127 lie off the screen and are not tested. The cluster tests the covered tiles
whose row satisfies ``ty mod 4 = cluster_id``, and slice K those among them whose column satisfies
``tx mod 4 = K``. A slice therefore tests at most 4 columns of 2 rows, 8 tiles, for any request.

A tile is occluded under the configured compare:

* compare less (``compare_greater`` = 0): occluded when z > zmax of the tile;
* compare greater (``compare_greater`` = 1): occluded when z < zmin of the tile.

Equality is visible, so the neutral summary never culls.

Coarse-cull verdict (``cc_vrd_data``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:14
     - tag
     - the request's tag
   * - 13
     - cull
     - 1 when culling is enabled and every slice's occluded flag is 1
   * - 12:9
     - occluded
     - bit 9 + K: every tile that slice K tested is occluded (1 when it tested none)
   * - 8:3
     - tiles
     - number of tiles the cluster tested, 0 to 32
   * - 2:0
     - extra_passes
     - sum over the slices of the bank cycles beyond the first that each slice needed

Verdicts leave in request order, exactly one per accepted request. A request whose tiles all lie in other
clusters gets cull = 1 when culling is enabled, so that the rasterizer can combine the four clusters'
verdicts with a logical AND. With culling disabled, cull is 0 and the other fields are still reported.

A slice needs a second bank cycle when two of its tiles lie in different words of one bank. With eight cull
lanes this is the only cause, and a slice never needs a third. A request whose first column is a multiple
of 16 and whose first row is a multiple of 8 reads each bank at one word in every slice and has
extra_passes = 0. Stalls for update drains and for a summary clear are not counted in extra_passes.

Throughput and latency. With no summary updates and no second bank cycles, the cluster accepts one request
in every cycle in which ``cc_vrd_ready`` is high, and the verdict of a request accepted in cycle n is valid
on ``cc_vrd_`` in cycle n + 7 (at most 8 is the specification's bound). The cycle that the plan's
pipeline lacks is spent on a landing register for the slice verdicts at the spine, since the slices lie up to
100 um from the merge. With summary updates
on every beat of every depth-result link, the cull side gives bank cycles to update drains. The cull rate
must then stay at or above 40% and the latency at or below 32 cycles; the bench's second workload phase
measures both. Each depth-result link then takes about a quarter of the beats offered to it (26.3% to
26.9% a link in that phase, with updates to random tiles), and its sample rate falls with it.

Command link (``cmd_data``)
---------------------------

Commands take effect in the order in which they are accepted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - used by
   * - 63:60
     - op
     - every command
   * - 57:48
     - bv, bounding-volume index, 0 to 1,023
     - DRAW, QUERY_END
   * - 45:40
     - slot, query slot, 0 to 63
     - QUERY_BEGIN, QUERY_END
   * - 35:32
     - register address
     - CONFIG_WRITE
   * - 31:0
     - register value
     - CONFIG_WRITE
   * - 16
     - predicated
     - DRAW
   * - 13:0
     - draw id
     - DRAW

.. list-table::
   :header-rows: 1

   * - op
     - command
     - effect
   * - 0x1
     - DRAW
     - decide the draw (see Predicated draws); exactly one verdict on ``fe_``
   * - 0x2
     - QUERY_BEGIN
     - mark the slot open
   * - 0x3
     - QUERY_END
     - mark the slot closed and append (slot, bv, sequence number) to the retire queue
   * - 0x4
     - CONFIG_WRITE
     - write a configuration register
   * - 0x5
     - SUMMARY_CLEAR
     - advance the summary epoch and reset every tile summary to neutral
   * - others
     - none
     - accepted and ignored

Bits that a command does not use are ignored. A DRAW cannot go on while the ``fe_`` output has no room,
and a QUERY_END while the retire queue holds 64 entries, counting a result that waits for ``qr_`` as one. The command path holds up to three DRAW,
QUERY_BEGIN or QUERY_END commands that wait (the decode register, one waiting entry and the port
register), and ``cmd_ready`` is low while the waiting entry is taken. CONFIG_WRITE and
SUMMARY_CLEAR never wait: they take effect when accepted, also ahead of waiting commands, since their
effect on the coarse-cull requests is not ordered with draws and queries. The one exception is
speculate_disable, which acts on draws and follows the command order (see Configuration registers).

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - address
     - bits
     - field
     - reset
     - meaning
   * - 0x0
     - 0
     - cull_enable
     - 1
     - the verdict may cull
   * - 0x0
     - 1
     - compare_greater
     - 0
     - 0 compare less, 1 compare greater
   * - 0x0
     - 2
     - speculate_disable
     - 0
     - a predicated draw is never culled speculatively (release 1.1 and later)
   * - none
     - 
     - summary epoch, 2 bits
     - 0
     - advanced by SUMMARY_CLEAR, modulo 4

Writes to other addresses and other bits are ignored. The cull-affecting configuration (cull_enable,
compare_greater and the summary epoch) is stamped on each request when it is accepted, and every slice
tests that request under the stamped values. The spine keeps cull_enable and the tag; the compare
direction and the epoch travel to the slices with the rest of the request.

A change of compare_greater makes the summaries of the current epoch wrong for the new direction,
because they tightened under the old one and updates of draws issued before the change can still arrive.
cull_enable must therefore be 0 from the CONFIG_WRITE that changes compare_greater until 4 cycles after
the next SUMMARY_CLEAR, and a driver writes cull_enable = 0 with the change.

speculate_disable acts on draws, not on requests, and is ordered with them: every DRAW is decided under
the value of the last CONFIG_WRITE to 0x0 accepted before it, and no write accepted after it changes its
decision, whatever the backpressure on ``fe_``. A driver that writes 0x0 with bit 2 clear sees the
behaviour of release 1.0, which ignores the bit. A driver that wrote bit 2 with any other value, which
release 1.0 allowed, turns speculation off.

Front-end link (``fe_data``)
----------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - kind
     - 0 render, 1 cull (final), 2 speculative cull, 3 replay
   * - 29:24
     - seq
     - retire sequence number of the query that a speculative cull or a replay waits on; 0 otherwise
   * - 23:14
     - bv
     - the draw's bounding volume
   * - 13:0
     - draw id
     - the draw's id

Every DRAW gets exactly one verdict of kind 0, 1 or 2, in command order. A draw that got kind 2 gets at
most one replay (kind 3) later, and never before its kind 2 verdict has been accepted on ``fe_``. A release
sends nothing on ``fe_``: the front end keeps a kind 2 draw pending until its replay arrives or the query
result with its sequence number arrives on ``qr_`` with a zero sum. A nonzero sum means that exactly one
replay follows for each such draw, possibly after the result. Replays leave in the order of the retires
that caused them. A speculatively culled draw that gets no replay stays culled.

Sequence numbers repeat every 64 QUERY_END commands, so the cluster orders each result with sequence
number S against the messages on ``fe_`` that carry S. A result leaves on ``qr_`` only after every kind 2
verdict tagged with its query has been accepted on ``fe_``, and not while a replay tagged S of an earlier
query has still to be accepted on ``fe_``. The front end must therefore take ``fe_`` without waiting for
``qr_``, and ``fe_ready`` must not depend on ``cmd_ready`` or on ``qr_``. At most 34 kind 2 draws are
pending at the front end: 16 in the speculation table, 16 released by a result that waits for ``qr_``, and
2 whose replays wait in the ``fe_`` output registers. A replay whose kind 2 verdict has been accepted goes
ahead of the verdicts that wait in the cluster, so replays never wait behind a stream of draws. The order
among the replays of one retire is free. The verdicts and replays that a result waits for are accepted
on ``fe_`` in an earlier cycle than the result on ``qr_``.

Depth-result beat (``drK_data``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 117:116
     - epoch
     - summary epoch of the depth buffer that produced the update
   * - 115
     - sample_valid
     - the beat carries samples for a query slot
   * - 114
     - end_of_query
     - this is the last sample beat of the slot's current query (with sample_valid)
   * - 113:108
     - slot
     - query slot
   * - 107:44
     - mask
     - depth-passing samples, one bit each
   * - 43
     - update_valid
     - the beat carries a tile summary update
   * - 42:32
     - tile
     - local tile number ``{ly[4:0], lx[5:0]}``
   * - 31:16
     - zmax
     - new greatest depth of the tile
   * - 15:0
     - zmin
     - new least depth of the tile

A beat can carry samples, an update, both or neither. end_of_query is read only with sample_valid. An
update replaces both bounds of its tile. An update whose epoch differs from the cluster's summary epoch
in the cycle that accepts it on ``drK_`` is discarded, also when it would match the epoch of a later clear;
the epoch that ``drK_`` compares against advances within 4 cycles of the SUMMARY_CLEAR's acceptance. The depth-test unit sends updates of a new epoch only after its own depth-buffer clear, which
follows the cluster's acceptance of the SUMMARY_CLEAR by at least 16 cycles. Epochs wrap modulo 4, so the
depth-test unit must not hold updates that are four clears old.

Every depth-test unit sends, for each query, the sample beats of that slot and then exactly one end beat,
which may carry samples (a zero mask is allowed).

Within one epoch and one compare direction, the depth-test unit's bounds of a tile only tighten (under
compare less both bounds only fall, under compare greater they only rise). While the compare direction
stays the same, a request that still uses a tile's summary from before an update therefore culls less,
never wrongly, which is why the order between an update and the requests in flight with it is left free
(see Cases where requests meet). Bounds that tightened under one direction are looser under the other,
so a change of direction within an epoch is safe only with culling off (see Configuration registers).

Query result (``qr_data``)
--------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:58
     - slot
     - query slot
   * - 57:48
     - bv
     - bounding volume given with the QUERY_END
   * - 47:6
     - sum
     - sum of the four slices' counts
   * - 5:0
     - seq
     - retire sequence number

Query results leave in the order of the QUERY_END commands.

Sample counting
---------------

Each slice keeps a 40-bit count for each of the 64 slots. A beat with sample_valid adds the number of ones
in its mask to the count of its slot. The add saturates at 2^40 - 1. A slot's count covers every beat of
that slot accepted since the slot's last readout. A slot with no beat since its last readout, or since
reset, reads zero. Counts are never cleared by a write. Beats of one slot in consecutive cycles are all
counted.

A slot's end flag is set when its end beat has been added. A beat of the slot that is accepted on
``drK_`` after its end beat and before the QUERY_END is added to the same count and returned with it. The
readout itself is not seen at the ports, so a beat accepted after the QUERY_END counts toward this query
or toward the slot's next one.

Retire
------

The retire queue holds up to 64 ended queries in QUERY_END order, each with its slot, bounding volume and
a 6-bit retire sequence number. The sequence number counts QUERY_END commands modulo 64, from 0 after
reset. The head of the queue retires as follows:

1. The spine asks every slice for the head's slot, once no depth-result port register in the spine
   holds a sample beat of that slot.
2. Each slice answers once the slot's end flag is set and no beat of that slot is in its pipeline. The
   answer is the slot's count, and the readout leaves the slot reading zero and its end flag clear.
   A readout takes the count memory's read port for one cycle, which costs the slice's depth-result
   link at most one beat.
3. Once all four answers are in and ``qr_`` can take the result, the spine sends the sum on ``qr_``, writes
   the volume's visibility bit (1 when the sum is nonzero), pops the queue and resolves the speculation
   table entries tagged with the head's sequence number: sum zero releases them, sum nonzero replays them.
   The retire waits while a kind 2 verdict tagged with the head's sequence number, or a replay tagged with
   that number, has still to be accepted on ``fe_``, and while a draw in its decision can still be culled
   speculatively under that number. A retire with replays to send also waits until the replays of
   earlier retires have left the table.

A retire request for a slot whose end beat has not arrived waits for it. The retire order is the order of
the QUERY_END commands, whatever order the end beats arrive in. At most one query result leaves every two
cycles.

The front end reuses a slot only after the query result of its previous use has been accepted on ``qr_``.
A QUERY_END for an open slot therefore never finds the retire queue full (at most 63 other slots can be
queued or have a result waiting for ``qr_``); the queue fills only when QUERY_END commands arrive for slots
that are not open, which the cluster accepts and queues like any other. A result that waits for ``qr_``
counts as a queue entry, so that a sequence number is given out again only after the result that carried
it has been accepted.

Predicated draws
----------------

The spine holds 1,024 visibility bits, all 1 (visible) after reset, and a speculation table of 16
entries. A DRAW with predicated = 0 gets kind 0 (render). A predicated DRAW on volume bv is decided by the
youngest query on bv in the retire queue, that is the youngest query on bv whose QUERY_END came before the
draw and that has not retired:

* No such query: the visibility bit decides, 1 render, 0 cull (final).
* Such a query with sequence number S: when any slot is open (QUERY_BEGIN seen, QUERY_END not yet seen),
  the table is full or speculate_disable is 1, the draw is rendered and no table entry is written.
  Otherwise it is culled speculatively (kind 2, seq S) and entered in the table tagged S.

An entry is free again from the retire that releases it, or from when its replay leaves the table for
``fe_``.

Whether a slot is open, and the value of speculate_disable, are judged at the draw's place in the command
order: QUERY_BEGIN, QUERY_END and CONFIG_WRITE commands accepted after the draw do not change its
decision. Setting speculate_disable leaves the entries already in the table as they are, and each of them
resolves at its query's retire with one release or one replay. A predicated draw without a match is
decided by the visibility bit whatever the value of speculate_disable. A draw that is inside an open query is never
culled speculatively, because a later replay would put its samples after that query's end beats. A draw
is sent back for rendering (replayed) only when no query was open at its decision, and its replayed samples
count toward no query: the depth-test units send the replayed draw's results with sample_valid low. A draw whose decision overlaps the retire of its query S takes that
retire's result directly: render when the sum is nonzero, cull (final) when it is zero. No table entry is
written for it, and no entry ever waits for a retire that has already happened.

Reset
-----

``rst_n`` is sampled at every rising edge. A reset is at least 4 consecutive cycles with ``rst_n`` low; a
shorter pulse has no defined effect. From the cycle after the first edge that samples ``rst_n`` low, every
valid and ready output of the cluster is low. A transfer completed at that first edge is part of the
traffic that the reset clears. The reset clears:

* every queue, FIFO, skid buffer and pipeline register, so that requests, commands, beats, verdicts and
  results in flight are dropped without an output;
* the retire queue, the sequence number, the open slots, the speculation table and every slot count (all
  read zero);
* the configuration registers and the summary epoch to their reset values;
* every visibility bit to 1, including the groups behind clock gates, whose gates are enabled during reset.

A reset ends every kind 2 draw that the front end holds with neither a release nor a replay, and the
sequence numbers start again from 0. The front end must therefore be reset with the cluster, or render
the draws that it holds, before it sends commands after the reset.

After the last cycle with ``rst_n`` low, ``cc_req_ready``, ``cmd_ready`` and every ``drK_ready`` rise within
4 cycles, and a transfer offered in the first cycle after the reset is taken as soon as its ready is high.
The slices then sweep their summaries to neutral for 256 cycles. During the sweep, requests are accepted
and every tile that the sweep has not reached tests as visible. Updates accepted during the sweep are
buffered and take effect once the sweep has passed their word.

Summary clear
-------------

A SUMMARY_CLEAR advances the summary epoch and starts the same sweep in every slice. A request accepted 4
or more cycles after the SUMMARY_CLEAR is tested as if every summary were neutral, apart from updates of
the new epoch. A request accepted earlier is tested against either the old summaries or neutral ones, tile
by tile. Updates of the old epoch, including those still waiting in a slice's update buffer, are discarded.
A request whose stamped epoch differs from its slice's epoch tests as visible in that slice.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - update and cull read of one tile
     - A request accepted on ``cc_req_`` in cycle n sees every update accepted on ``drK_`` in cycle n - 300
       or earlier. For a later update the order is free: the request uses the tile's summary from before
       or after it. An update takes effect at one point of the request order: every request accepted
       after one that used it uses it too.
   * - two updates to one tile
     - The later one on ``drK_`` wins, for the bank and for every request that sees both.
   * - two updates to one word
     - Both take effect; the two halves may be written together in one bank cycle.
   * - update buffer full
     - The cull side stalls for drains; ``drK_ready`` falls only if that is not enough. Nothing is lost.
   * - back-to-back beats of one slot
     - All are counted.
   * - retire readout and the slot's end beat
     - The readout waits for the end beat and includes it.
   * - sample beat after the end beat
     - Counted with the same query if accepted before the QUERY_END, else with the same query or the
       next. The readout waits for such beats while they are in the cluster, so a stream of them delays
       the result.
   * - configuration write in flight
     - A request accepted 4 or more cycles after the CONFIG_WRITE uses the new values; one accepted in the
       same cycle or earlier uses the old ones; in between either, but one configuration for all slices.
   * - summary clear in flight
     - As in Summary clear.
   * - draw and the retire of its query
     - A draw culled speculatively before the retire commits holds the retire until its kind 2 verdict
       has been accepted, and the retire then releases or replays it. A draw whose decision overlaps the
       retire takes the retire's result.
   * - speculate_disable written while draws wait
     - Each draw uses the value of the last CONFIG_WRITE to 0x0 accepted before it.
   * - speculate_disable set while entries are in the table
     - The entries resolve at their retire as before, one release or one replay each.
   * - two queries on one volume
     - A draw waits on the youngest; each retire resolves only its own entries.
   * - speculation table full
     - The draw is rendered.
   * - retire queue full
     - The QUERY_END waits until the head retires and, when a result waits for ``qr_``, until it has been
       accepted; ``cmd_ready`` falls once a second command waits behind it, and a third may already stand
       in the port register.
   * - ``cc_vrd_ready`` low for long
     - Verdicts wait in order; ``cc_req_ready`` falls once the verdict space is taken. Nothing is lost.
   * - ``fe_ready`` low for long
     - Verdicts and replays wait; DRAW commands stall ``cmd_``. A retire waits while a kind 2 verdict or a
       replay with its sequence number waits, and a retire with replays to send waits while replays of
       earlier retires wait in the table. Later retires wait behind it, and QUERY_END commands stall once
       the queue is full.
   * - ``qr_ready`` low for long
     - Retires wait; QUERY_END commands stall once the queue is full.
   * - ``drK_ready`` low
     - The depth-test unit holds its beat; nothing is lost.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; reset from the spine's reset registers
   * - ``slice_id``, ``cluster_id``
     - in
     - 2, 2
     - straps
   * - ``cull_valid``, ``cull_data``
     - in
     - 1, 41
     - request without its tag: ``{epoch[1:0], compare_greater, request[37:0]}``
   * - ``cull_credit``
     - out
     - 1
     - one pulse for each request that leaves the slice's request FIFO of 8 entries
   * - ``sv_valid``, ``sv_data``
     - out
     - 1, 6
     - slice verdict ``{occluded, tiles[3:0], extra_pass}``, in request order, no backpressure
   * - ``cfg_epoch``
     - in
     - 2
     - summary epoch; a change starts the sweep
   * - ``rt_valid``, ``rt_slot``
     - in
     - 1, 6
     - retire request, a one-cycle pulse; at most one outstanding
   * - ``rc_valid``, ``rc_count``
     - out
     - 1, 40
     - retire answer, a one-cycle pulse
   * - ``dr_valid``, ``dr_ready``, ``dr_data``
     - in, out, in
     - 1, 1, 118
     - depth-result link, as ``drK_``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The slice's occluded flag is 1 when every tile that it tested is occluded, and when it tested none. The
spine keeps the stamped cull_enable with the request's tag and forms the verdict's cull bit from it and the
four flags. Each
slice sends exactly one ``sv_`` verdict per request, also when it tests no tile. No path passes
combinationally through a slice, and every slice port is driven by or lands on a flop near its pin.
