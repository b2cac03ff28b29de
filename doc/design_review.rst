Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Findings R1 to R14 come from the review of the first plan, and
R15 to R20 from the review of the specification built on it. R21 to R24 are architecture changes made
while the RTL was written and measured, R25 and R26 come from the first full pass to GDS, R27 to R29
from its closure, and F1 to F6
are the findings of the protocol models (*Protocol
models*, section Findings). Each finding below was fixed in the plan or the specification as stated, and
no requirement was eased. A covering run written as ``+test=NAME`` is a run of the top-level testbench.
``make model`` runs the Murphi models and ``make model-seeds`` shows that each seeded error is found, and
``make slice-place`` and ``make cluster-place`` run each level through detailed placement. A run that does
not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Conflict-free requests every cycle read all four single-port banks, and an update needs a read
       and a write of its bank. One update every fourth beat held the cull rate to 87.5% at best (50%
       under the first stall rule), and request-to-verdict grew past 8 cycles.
     - Updates wait in an 8-entry buffer that every lane reads and that drains into unused bank cycles,
       merging the halves of a word. The locked figures are measured without updates, and the cull rate
       and latency with updates are stated in *Interface and behaviour*, section Coarse-cull verdict.
     - * ``+test=workload``, both phases
       * ``+test=review``, aligned requests every cycle with every update to one bank
   * - R2
     - high
     - BEGIN(0, bv 7), END(0), BEGIN(1, bv 7), END(1), DRAW D on bv 7. D is culled speculatively, slot 0
       retires with sum 0 and releases D, and slot 1 retires with sum 500 and replays nothing. D is
       never drawn.
     - No pending flag per volume. D waits on the youngest ended query on its volume, its table entry is
       tagged with that query's retire sequence number, and a retire resolves only its own tag.
     - * ``+test=review``, this sequence
       * ``make model``, message model with two queries on one volume
       * ``make model-seeds``, seed ``messages_release_by_volume``
   * - R3
     - medium
     - A draw on bv 7 reads the predicate state in the cycle in which the query on bv 7 retires and
       scans the table. Its entry is written after the scan and is never resolved, and 16 such draws
       disable speculation for good.
     - A draw in the decision stages whose tag equals the retiring sequence number takes the retire's
       result directly.
     - * ``+test=review``, a draw on the retiring volume in each cycle from two before to two after
         the retire
       * ``make model``, pipeline model
       * ``make model-seeds``, seed ``pipeline_no_retire_result``
   * - R4
     - high
     - Request R (tx0 = 5) takes two bank passes in slices 1 to 3 and one in slice 0. A direction change
       between them tests R under less in slice 0 and under greater in slice 1, and R is culled although
       neither direction alone culls it.
     - Direction, cull enable and summary epoch are stamped on each request at the north register and
       carried on ``cull_``. A change applies to requests accepted after its cycle.
     - * ``+test=review``, unaligned requests with a direction change in each cycle of a request's
         flight
       * ``+test=random_config``
   * - R5
     - high
     - The sweep wrote 0xFFFF to both bounds, so under the greater compare every untouched tile culled
       every primitive. An update after a depth-buffer clear could also wait for its bank while a
       request read the old summary and was culled.
     - Reset and clear write the neutral summary. During a clear, unswept words test visible. A cull
       read takes a buffered update of its tile in place of the bank's word.
     - ``+test=review``, greater compare after reset on untouched tiles, occluder then clear then
       farther primitive, update pending while a cull reads its tile
   * - R6
     - medium
     - A retire request for slot 9 waits in the slice. The readout takes the read port before the end
       beat's write lands and returns the count without its 40 samples. A reused slot with no samples in
       one slice returns the previous query's count.
     - The end flag is set once the end beat's write is complete, the readout waits until no beat of the
       slot is in the pipeline, and a fresh flag makes an untouched slot read zero.
     - ``+test=review``, retire ahead of an end beat with samples at offsets 0 to 3 cycles, reused slot
       with no samples in one slice
   * - R7
     - low
     - A query left open for 2^40 samples wraps its count, possibly to zero, and its draws are released.
     - The count saturates at 2^40 - 1.
     - * ``count_carry`` run (an extra bench of the sign-off configuration), slots started below every
         power of two from 2^8 to 2^40 and at the maximum, counted across the carry into saturation
       * proof of the saturating add (planned)
   * - R8
     - medium
     - With spine chains 0 to 3 and slice K chains 4K to 4K+3, slice 0 and the spine both drive
       ``scan_out[3:0]`` and ``scan_out[19:16]`` has no driver.
     - Slice K takes chains 4K+4 to 4K+7.
     - * ``make scan-sim``, shift through all 20 chains of the placed netlists
       * ``make check-floorplan``, chains
   * - R9
     - medium
     - The outline was sized before the SDFH swap, so with 4,000 flops the placed slice started at 56.6%
       instead of 52%, and the utilization measure was not stated.
     - Utilization is the cell area after the swap over the core less macros and halos, and the outline
       is sized at RTL freeze from the synthesized area plus the swap's growth, then held.
     - * ``make slice-place``, floorplan stage: 52.0% at RTL freeze, 52.2% for the current synthesis
       * ``make check-floorplan``, utilization of the placed slice
   * - R10
     - medium
     - The slice's units add up to about 9,000 to 13,000 cells at 8 lanes, half the planned 24,000, and
       ``CULL_LANES`` cannot exceed 8. An outline sized at 52% for the real count would not hold the
       macro arrangement.
     - The first synthesis count decides. The lanes stay at 8, the planned size is corrected to the
       count, and the outline and macro arrangement follow it. No logic is added to reach a size.
     - * synthesis of the current RTL, 14,048 cells at 8 lanes (13,974 at RTL freeze, first synthesis
         14,190), in
         ``make slice-place`` (*Design plan*, section Slice outline)
       * ``make check-floorplan``
   * - R11
     - medium
     - At FF a 40 ps SRAM offset shrank to about 24 ps against the macros' derated 55 ps hold, about -20
       ps on each of about 1,750 SRAM inputs. The boundary hold figure left out the derate on the clock
       path that is not common, about 25 ps.
     - The SRAM offset is 50 ps at SS, and each SRAM input leaves room for two hold buffers. The spine's
       boundary registers for slice K hang on the branch that feeds slice K. Both hold budgets are
       derived at FF with derates in *Design plan*, section Clocking.
     - * ``make slice-route``, hold at FF in ``func`` and the hold-buffer share of the routed slice
       * ``make flat-timing``, hold at FF in ``func`` and ``shift`` for each crossing class and slice
         (run E1: worst +29.9 ps), and ``signoff run`` on the top (+10.2 ps)
   * - R12
     - medium
     - 175 mW on 200 x 250 um, scaled from 1.3% at 1.6 W/mm2, gives 2.8 to 3.4% of drop in the top at a
       50 um supply pitch, against a 2% share, while a block's own drop is about 0.2% against 1%.
     - The split is 0.75% in the slice and 2.25% in the top. The top is fed at M9 supply points on a 40
       um pitch for each rail.
     - * ``make cluster-grid-ir``, the grid alone
       * ``signoff run``, ir on the routed top (run E1: 1.52% VDD, 1.35% VSS)
   * - R13
     - medium
     - The spine has 32 or more clock gates. A hand-built trunk with listed nets leaves the gated
       branches unbalanced (84 ps measured on a 72-gate ASAP7 block), against the spine's 25 ps spread.
     - The trunk and H end at tap buffers. The tree builder makes each leaf tree with every gated net
       listed, and leaf nets that miss the spread get buffers after the tree.
     - ``make clock-report``, spine spread and total skew at SS and FF (run E1: 74.1 and 47.4 ps)
   * - R14
     - low
     - With fewer than 8 lanes a 16 x 8 request gives a slice 8 tiles and takes two cycles, so the
       one-per-cycle figure fails.
     - The throughput figure is defined for requests that give each slice at most ``CULL_LANES`` tiles.
     - ``+test=workload``
   * - R15
     - high
     - BEGIN(0), END(0) on bv 7, BEGIN(1), DRAW D on bv 7. D is culled speculatively on slot 0. Slot 0
       retires nonzero and D is replayed after END(1), so D's samples are missing from slot 1's count.
     - A draw that matches a queued query while any slot is open is rendered.
     - * ``+test=predicate``, a draw inside an open query predicated on an older ended query
       * ``make model``, message model
       * ``make model-seeds``, seed ``messages_open_query_ignored``
   * - R16
     - high
     - Tile T holds zmax 0x1000. A SUMMARY_CLEAR sweeps T to neutral, and then an update of T from the
       old depth buffer, still on the link or in the update buffer, writes 0x1000 back. A request at z
       0x8000 in the new frame is culled.
     - The depth-result beat carries a 2-bit summary epoch (118 bits in all). Updates of an old epoch
       are discarded, buffered ones too, and a drain in flight is cancelled when the sweep starts.
     - * ``+test=meet``, old-epoch updates on the links and in the buffer across a clear
       * ``+test=review``
       * ``+test=random_config``, updates of other epochs
   * - R17
     - medium
     - The slices reach the top as abstracts with no power of their own, so the top's IR run sees only
       the spine's 15 mW of the 175 mW and reads a drop far below the real one.
     - Each slice instance counts with at least 40 mW in the top's IR run, set in the top's sign-off
       configuration. It stays listed as pending until that run exists.
     - ``signoff run``, ir on the routed top, each slice at its own run's 41.9 mW (run E1)
   * - R18
     - high
     - ``fe_ready`` is held low while slot 0 retires nonzero. The replay of draw D leaves ahead of D's
       speculative-cull verdict, and the front end gets a replay of a draw that it has not seen culled.
     - A replay is sent only after its speculative-cull verdict has been accepted on ``fe_``.
     - * ``+test=predicate``, a replay with ``fe_ready`` held low across the retire
       * ``make model``, message model
       * ``make model-seeds``, seed ``messages_replay_before_verdict``
   * - R19
     - medium
     - The visibility bits behind clock gates had no reset value. After a reset in mid-traffic a group
       that is not written keeps a 0, and a predicated draw on that volume with no queued query is
       culled for good.
     - Every bit resets to visible, and each group's clock gate is enabled during reset.
     - ``+test=reset``, a volume whose bit is zero before a reset in mid-traffic
   * - R20
     - high
     - The cluster did not know which tile rows it owns, so each of the four clusters tested every row
       of a request against its own summaries.
     - A 2-bit ``cluster_id`` strap is used by tile enumeration. The testbench runs all four values.
     - ``+test=cluster``, the strap at each of its four values
   * - R21
     - high
     - The first plan's rule, that a cull sees every update accepted before its bank read, held cull
       requests while an update waited outside the update buffer. With updates on every beat the cull rate
       fell from 51% to 1.4%.
     - The order of an update and the requests in flight with it is free, since within one epoch and
       compare direction a tile's bounds only tighten and an older summary culls less. A request sees
       every update accepted 300 or more cycles before it. The update buffer stalls the cull side from
       seven entries. R5's case across a clear is met by the epoch of R16.
     - * ``+test=workload``, second phase: 51.1%, 18 cycles
       * ``+test=meet``, update and cull read of one tile
       * ``+test=review``, R1 and R5 cases
   * - R22
     - medium
     - In the plan's pipeline the merge took the slice verdicts straight from ``sv_``, so a crossing of
       up to 100 um and the merge logic shared one cycle, against the flop-to-flop rule for the boundary.
     - A landing register at the spine takes the slice verdicts, and the merge goes into the ``cc_vrd_``
       port register one edge later. The verdict is valid in cycle n + 7, within the bound of 8.
     - * ``+test=workload``, ``cull_latency_cycles`` 7
       * ``make cluster-place``, setup at SS
   * - R23
     - medium
     - A flop in front of the bank pins would add a cycle, and with the landing register the latency
       would reach the bound of 8.
     - About 13 gate levels of tile enumeration and request, sweep or update selection stand between
       the slice port registers and the bank pins. Hold at the SRAM inputs is helped, and setup has
       120 ps at placement.
     - * ``make slice-place``, setup at SS
       * ``+test=workload``, ``cull_latency_cycles`` 7
   * - R24
     - medium
     - ``cmd_ready`` comes from a flop, so it falls a cycle after a DRAW or QUERY_END stalls, and the
       first rule (ready low while the decode register cannot go on) left the command taken in that
       cycle no place. A CONFIG_WRITE behind a stalled draw was held with it.
     - Three commands can wait on ``cmd_`` (the decode register, one waiting entry and the port
       register), and ``cmd_ready`` is low while the waiting entry is taken. CONFIG_WRITE and SUMMARY_CLEAR never wait and take effect ahead of waiting
       commands.
     - * ``+test=predicate``, full retire queue with a configuration write, a clear and draws behind
         the waiting QUERY_END
       * ``+test=backpressure``, ``fe_ready`` low for long
   * - R25
     - medium
     - The outboard strips of 4 um (4.1 and 4.2 um) left 3.1 um of rows beside the slices' 1 um halo
       for the depth-result port registers, their input buffers and hold buffers; the top's first
       global route stopped when detailed placement found no room there (DPL-0036).
     - Outboard strips of 6 um (6.3 and 6.4 um); the die is 191.088 x 228.150 um.
     - * ``make cluster-gds``, first full pass record
   * - R26
     - medium
     - From a random start (gate-level simulation from random values and all ones), the reset pipe's
       registers are 1 until the reset reaches them, and four RTL assertions qualified by the block's
       reset judged random state; the bench also judged the outputs at a falling edge at time 0,
       before any rising edge had sampled the reset.
     - Each assertion also waits for a flag set by its block's first reset, which only assertions read;
       the bench starts its cycle work at the first rising edge. The design is unchanged.
     - * ``signoff run``, gatesim from three random starts and all ones
   * - R27
     - high
     - The top's grid fed the slices through M8 straps 1.6 um wide on a 20 um pitch, and the routed top
       read 3.52% of drop against its 2.25%. Solving the grid with the upper layers made ideal in turn
       put 10.6 of the 24.7 mV in M8 and its vias, which carry each slice's 60 mA sideways from pad
       columns 40 um apart.
     - M8 straps of the deck's largest width (1.96 um) on a 6 um pitch, M9 on a 10 um pitch, and M7
       over each slice on a 5.4 um pitch. The supply points are unchanged. The slice's M5 straps went
       from 5.4 to 2.7 um apart to give the slice's share margin.
     - * ``make cluster-grid-ir``, the grid alone with the slices at their power
       * ``signoff run``, ir on both levels, power grid record
   * - R28
     - medium
     - The trunk came down the spine's centre line on M5, so the H's north leg found its track taken and
       was routed on M7, and the north slice clock pins came 3 ps after the south ones (106.8 against
       103.9 ps at FF), outside the slice's latency window.
     - The trunk runs 5.4 um east of the centre line, and trunk and H get twice the minimum spacing. The
       kit's width table allows no double width on M5 to M7, so the width stays minimum.
     - * ``make clock-report``, slice clock pins at SS and FF
       * ``make flat-timing``, slice clock latency budget
   * - R29
     - medium
     - Global placement pulled some boundary registers toward the spine logic that they feed, beside
       the other slice of their column (2 and 3 of the north slices' registers were left on their own
       branch taps), so they hung on the spine's north or south tap, about 15 ps off their slice's
       registers.
     - Before legalisation, every boundary register that stands outside its slice's rows or outside the
       spine strip is moved level with the slice pins that it serves. All four branch taps then carry 47
       registers.
     - * ``make cluster-place``, moved registers in the stage log
       * ``make flat-timing``, crossing classes at FF for each slice
   * - R30
     - medium
     - A spine register that captures ``rc_count`` or ``sv_data`` straight from the slice pin, with no logic
       between, needs the data to hold past its own clock plus its hold time, while the slice budget only
       holds the data past the slice registers' mean arrival. With these registers 11 ps after the slice
       registers at SS, the minimum output delay outside the slice read -9.7 ps against 0 ps.
     - The taps that carry these registers are aimed one pad step (22 ps at SS) ahead of the slice
       registers, so the spine carries the offset as the budget says. The minimum delays are checked at
       SS as well as at FF.
     - * ``make flat-timing``, minimum output delay of ``rc_count`` and ``sv_data`` in all four contexts
   * - R31
     - low
     - The FF window of the slice clock pin (99 to 105 ps) scaled the SS target by the cell ratio 0.6, but
       the H is about a fifth wire, which does not scale, and arrives at 0.624 of its SS delay.
     - The FF window is 106 ps within 6, from the H's own ratio. A faster H that met the old window would
       leave a band of 3 ps at SS.
     - * ``make flat-timing``, slice clock pins at FF
   * - F1
     - high
     - A draw culled speculatively on slot 0 is replayed while slot 1 is open, and slot 1 counts its
       samples although no draw was issued inside it.
     - A replayed draw's samples count toward no query, and a draw is culled speculatively only while no
       slot is open.
     - * ``make model``, message model
       * ``make model-seeds``, seed ``messages_replay_counted``
       * ``+test=predicate``, replay outside every query
   * - F2
     - high
     - A draw in D1 while R2 pops its only match selects the popped entry, and D3 writes a table entry
       tagged with the retired sequence number.
     - The head popped in the draw's search cycle is masked from the search, and the draw reads the new
       visibility bit.
     - * ``make model``, pipeline model
       * ``make model-seeds``, seed ``pipeline_search_includes_popped``
       * ``+test=review``, a draw on the retiring volume in each cycle around the retire
   * - F3
     - high
     - A QUERY_END right behind a draw clears the open slot while the draw is in D2, so D3 culls the
       draw speculatively and its replay comes after that query's end.
     - The open-slot test is sampled in D1 with the draw and carried to D3.
     - * ``make model``, pipeline model
       * ``make model-seeds``, seed ``pipeline_open_count_in_d3``
       * ``+test=predicate``, QUERY_END behind a draw
   * - F4
     - medium
     - A release sends nothing on ``fe_``, and the query result that makes a speculative cull final
       travels on ``qr_``, which is not ordered with ``fe_``. A front end that drops the draw on its cull
       verdict finds no draw when the replay comes.
     - The front end keeps a kind 2 draw pending until its replay or a zero query result with its
       sequence number (*Interface and behaviour*, section Front-end link).
     - * ``make model``, message model
       * ``+test=predicate``, release on a zero sum
   * - F5
     - high
     - A query's result leaves on ``qr_`` while the kind 2 verdicts of draws tagged with that query wait
       on ``fe_`` (``fe_ready`` low). The front end then takes the verdicts after their release and holds
       the draws until a later result with the same sequence number, 64 queries later.
     - A retire waits until every kind 2 verdict tagged with the head's sequence number has been
       accepted, counting a draw in D3 that can still be culled speculatively under it.
     - * ``make model``, both models
       * ``make model-seeds``, seeds ``messages_retire_ignores_fe`` and ``pipeline_commit_ignores_d3``
       * ``+test=predicate``, part ``release_culls``, and the bench's front-end checker in every run
   * - F6
     - high
     - A replay tagged S waits on ``fe_`` while 63 more queries retire, and the next query with sequence
       number S returns zero. The front end takes that result as the release of the replayed draw, which
       its own query found visible.
     - A retire also waits while a replay tagged with the head's sequence number has still to be
       accepted on ``fe_``.
     - * ``make model``, message model
       * ``make model-seeds``, seed ``messages_retire_ignores_replays``
       * ``+test=predicate``, part ``release_replay``

The first revision of the rule allowed two waiting commands, while the registered ``cmd_ready`` lets a
third into the command port register. The ``predicate`` run failed on that case until the specification
was corrected to three.

Release 1.1
-----------

The change of release 1.1 (*Release 1.1*, section How release 1.1 was built) was reviewed against the
requirements, the plan's section on it, the specification and the RTL that it touches. Findings E1 to E5
were fixed in the plan or the specification as stated. E6 came from running the release 1.0 bench on the
patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - CONFIG_WRITE(0x0, bit 2 set), DRAW D predicated on a volume with an ended query, CONFIG_WRITE(0x0,
       bit 2 clear), with ``fe_ready`` low. D waits in the decode register while the second write, which
       acts when accepted, goes ahead of it. D is culled speculatively and replayed later although
       speculation was off around it.
     - The bit follows the command order: every DRAW uses the last write to 0x0 accepted before it. It is
       written as the CONFIG_WRITE leaves the port register, stamped on each draw as it leaves the port
       register, and carried through the waiting entry, the decode register and D1.
     - * ``+test=speculate``, part order: writes and draws with ``fe_ready`` low, each draw position
         around the writes
       * ``+test=random_config``, bit 2 written at random
   * - E2
     - high
     - Every ECO attempt on the routed top with new or resized cells added layout markers (127, 20 and 31
       new), and only the threshold swap in place ever passed the stage. A functional ECO adds flops,
       scan links and new loads on the scan enable, the reset and the clock.
     - The route path with new cells must pass on the release 1.0 database before the change goes in,
       and the stage judges slack against the sign-off limits, not against its start.
     - * ``make eco-top``, ECO run record with the markers before and after
       * sign-off routing and DRC on the changed top
       * release run R6: release 1.0's own ECO stage met its path with new cells on a clean build and
         now routes it with the same procedure, with no new marker
       * release run R7: both ECO stages with no new marker, and flat timing met on the changed top with
         the route kept a track away from near-critical held wires
   * - E3
     - medium
     - An enable with reset 1 breaks existing software: a release 1.0 driver that writes 0x1 to 0x0
       clears bit 2 and loses speculation silently, and the 1.0 bench writes 0x3 and expects kind 2
       afterwards.
     - The bit is ``speculate_disable``, reset 0.
     - * the release 1.0 bench, unchanged, on the patched RTL (configuration
         ``ocu_cluster_eco_bench_1_0``): 5 of 12 runs pass, the other 7 are E6
       * ``+test=speculate``, parts reset and workload
   * - E4
     - medium
     - The decode register keeps two bits of the register value, so the bit needs a flop of its own
       besides the stamps, and the chains are balanced to one flop: two new flops on one chain fail
       the check.
     - The four new registers are named and go one into each of the spine's four chains.
     - * ``make eco-checks``: floorplan and scan check and scan shift simulation on the changed top
   * - E5
     - low
     - The routed top (before the ECO stage) has setup -24.7 ps at SS. The +15.9 ps figure exists only
       after release 1.0's threshold swap, and a [frozen] start there would count the swap as a 1.1
       change.
     - The ECO and its [frozen] table start at release 1.0's final top database.
     - * frozen check of the changed top's sign-off run
   * - E6
     - medium
     - The release 1.0 bench writes random values to bits 31:2 of register 0x0, which release 1.0
       ignores. On the patched RTL a write with bit 2 set turns speculation off, and 7 of the bench's 12
       runs get kind 0 where they expect kind 2. A release 1.0 driver that writes bit 2 nonzero sees the
       same change.
     - The specification says that a driver that wrote bit 2 with any value but 0 turns speculation off.
       The unchanged bench's 7 runs stay as listed misses. The patched bench keeps bit 2 clear in the
       1.0 runs and writes it at random in ``random_config``.
     - * configuration ``ocu_cluster_eco_bench_1_0`` (``eco/signoff``), the 7 runs listed in
         ``signoff/pending`` at commit 7208292
       * ``+test=random_config``

Result order and late sample beats
----------------------------------

The retire's new order against ``fe_`` (F5, F6), the wait of the ask and the readout for sample beats of
the asked slot, and the rule on compare_greater were reviewed against the requirements, the plan and the
specification by working concrete cases through them. Q1 was fixed in the RTL and the specification,
Q2 to Q5 in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - Q1
     - medium
     - With ``qr_ready`` low, QUERY_END commands for slots that are not open fill the retire queue. The
       head A (sequence number S) retires and its result waits in the ``qr_`` register, so the next
       QUERY_END B gets S again, and a draw on B's volume is culled speculatively under S and accepted
       on ``fe_``. The front end then takes A's result as the release of that draw.
     - A result that waits for ``qr_`` counts as a retire queue entry, so a QUERY_END waits until the
       result that carried its sequence number has been accepted.
     - * ``+test=predicate``, part ``release_reuse``, and the bench's front-end checker
   * - Q2
     - medium
     - Compare less, tile T tightened by an update accepted in cycle 1000. CONFIG_WRITEs in cycles 1010
       (culling off, compare greater) and 1020 (culling on) keep the first rule, yet a request in cycle
       1030 may still use T's summary from before the update and cull a visible primitive.
     - cull_enable stays 0 from the write that changes compare_greater until 4 cycles after the next
       SUMMARY_CLEAR.
     - * none: a rule for the driver, which the cluster cannot check (listed)
   * - Q3
     - low
     - A front end that holds ``fe_ready`` low until its own command is taken stalls ``cmd_`` with the
       DRAW that waits for ``fe_`` room, and both wait for ever.
     - ``fe_ready`` must not depend on ``cmd_ready`` or on ``qr_``.
     - * every bench run: ``fe_ready`` is driven independently of the other ports
   * - Q4
     - low
     - A stream of sample beats of slot s after its end beat keeps a beat of s in a port register in
       every cycle, so the ask for s never goes.
     - The specification states that the readout waits for such beats, so a stream of them delays the
       result. No bound is built (listed).
     - * ``+test=meet``, part ``late_beats``, for single late beats
   * - Q5
     - low
     - A reset drops the table and the result of a query whose draw the front end holds as kind 2. The
       next QUERY_END after the reset gets sequence number 0 again, and its result releases the old draw.
     - A reset ends every held kind 2 draw with neither a release nor a replay, and the front end is reset
       with the cluster or renders those draws first.
     - * ``+test=reset``: the bench's front-end model drops its held draws at a reset
