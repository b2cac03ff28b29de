Design plan
===========

The occlusion-query and early-cull cluster ``ocu_cluster`` is built in ASAP7 for 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C). It is hardened on two levels. Four copies of the slice partition ``ocu_slice``
hold the tile depth summaries, the cull lanes and the sample counters, and the spine logic of the top
between them decodes commands, merges verdicts, retires queries and decides predicated draws. The ports,
fields and behaviour of both levels are specified in *Interface and behaviour*.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells
     - hardened
   * - top (spine and integration)
     - ``ocu_cluster``
     - 1
     - 27,920 own (16,000 planned)
     - yes, signed off flat across both levels
   * - slice partition
     - ``ocu_slice``
     - ``u_slice0`` to ``u_slice3``
     - 13,974 each (24,000 planned)
     - yes, one abstract placed four times

The cell counts are those of the flow's ASAP7 synthesis of the current RTL. The slice has 13,974 cells
(13,969 standard cells and 5 macros), 1,838 flops and 1,725.7 um2 of standard cells. The first synthesis,
of earlier RTL, gave 14,190 cells. Both are well below the 24,000 first planned, so the planned size of the
slice is the measured count and the outline shrinks with it. No logic is added to reach a size.

The sizing parameter is ``CULL_LANES`` in ``ocu_pkg``, planned at 8 and accepted from 4 to 8. It stays at
8, and the slice is built for exactly 8 lanes. Lane ``{ly[0], lx[1], lx[0]}`` serves half ``lx[0]`` of
bank ``{ly[0], lx[1]}``, so each lane serves one bank half and the eight lanes cover the up to 8 tiles
that a request gives a slice.

The spine, synthesized with the slices as abstracts, has 27,920 cells, 5,790 flops and 32 clock gates in
3,861.3 um2. The 16,000 cells first planned are corrected to this count. The 64-entry retire queue with
its search, the 1,024 visibility bits and the 16-entry verdict FIFOs are most of it.

.. list-table::
   :header-rows: 1

   * - spine unit
     - cells
     - flops
     - main content
   * - ``ocu_retire``
     - 9,595
     - 1,624
     - 64 queue entries of slot and volume searched on every draw, slice counts and sum
   * - ``ocu_bv_state``
     - 4,160
     - 1,024
     - visibility bits, 32 clock gates
   * - ``ocu_cull_merge``
     - 3,402
     - 716
     - landing registers, four verdict FIFOs of 16, tag FIFO, merge
   * - ``ocu_spec_table``
     - 3,062
     - 576
     - 16 speculation entries
   * - ``ocu_dr_port``, 4 copies
     - 4 x 1,006
     - 4 x 239
     - port register and skid entry of each 118-bit depth-result link
   * - ``ocu_fe_out``
     - 1,799
     - 380
     - verdict and replay registers
   * - other units
     - 1,878
     - 514
     - decision stages, command decode, fanout, configuration, reset

The whole design then holds about 4 x 13,974 + 27,920 = 83,816 cells and 20 SRAMs, against the
first estimate of about 112,000 cells.

The release run (R3, commit 1594d1e) measured the counts below. The placed counts leave out taps and
fill, and include the clock trees, the hold buffers and the repeaters.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - after synthesis
     - placed and routed
   * - slice, each of four
     - 24,000
     - 13,986
     - 14,900 (1,268 hold buffers)
   * - spine
     - 16,000
     - 27,451
     - 34,230 (4,247 hold buffers)
   * - cluster
     - 112,000
     - 83,395
     - 93,830

The slice is smaller than estimated because its units need fewer cells at 8 lanes, and ``CULL_LANES``
cannot exceed 8 (*Design review*, R10). The spine is larger because it holds 5,798 registers: the retire
queue, the 1,024 visibility bits, the speculation table and the port registers of the four depth-result
links. No logic was added or removed to reach a size.

Slices 0 and 1 stand on the west side of the spine (0 north, 1 south) and are placed mirrored about the
vertical axis (MY). Slices 2 and 3 stand on the east side (2 north, 3 south) and are placed R0. The
depth-result link ``drK`` belongs to slice K, and slice K drives scan chains 4K+4 to 4K+7.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clock
     - ``clk``, one domain at both levels
   * - reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - mode ``func``
     - 1.0 GHz, ``scan_en`` low
   * - mode ``shift``
     - 100 MHz scan shift, ``scan_en`` high
   * - clock uncertainty
     - setup 30 ps, hold 8 ps, in both modes
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAM macros
   * - SDC units
     - ps and fF

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per slice
     - total
     - size (um)
     - contents
   * - tile summary banks ``u_bank0`` to ``u_bank3``
     - ``fakeram_256x64``, one port
     - 4
     - 16
     - 16.72 x 42.00
     - zmin and zmax of 2,048 tiles, two tiles a word
   * - query counters ``u_qcnt``
     - ``fakeregfile_64x64``, one read and one write port
     - 1
     - 4
     - 8.36 x 28.00
     - 64 counts of 40 bits, one a word, bits 63:40 written as zero

Each macro sits behind a wrapper (``ocu_bank_ram``, ``ocu_count_rf``) that blocks chip enable and write
enable while ``scan_en`` is high, because scan shift would otherwise issue random accesses. The register
file's write mask is tied to all ones in its wrapper. The kit's simulation model of the register file has
the wrong ports, so the project keeps its own model of both macros, written from their LEF and Liberty. A
read in a write cycle returns the old word in both.

Both macros have every signal pin on the left edge on M4 and supply rails on M4 across their width. They
have one typical Liberty view for every corner, with a clock-to-output of 218 ps and setup and hold of
50 ps each. Timing derates their delays and their setup and hold checks by 10%, and every figure that
rests on them is an estimate. The macros have
no GDS and are streamed as empty cells.

The tile mapping, the bank, word and half of each tile, and the neutral summary are given in *Interface
and behaviour*, section Screen, clusters and slices. A request whose first column is a multiple of 16 and
whose first row a multiple of 8 has no bank conflict. In such a request the slice's local columns start
at a multiple of 4 and its local rows at an even number, so its up to 8 tiles take the four combinations
of ``ly[0]`` and ``lx[1]`` (one per bank) and, in each bank, the two halves ``lx[0]`` of one word.

Slice
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ocu_slice``
     - port registers of every spine-side input, reset register, lane instances
   * - ``ocu_cull_in``
     - request FIFO of 8 entries with credit return, tile enumeration of the slice's part of the
       rectangle, bank words and pass register
   * - ``ocu_bank_xbar``
     - selection of request, sweep or update slot at each bank, read data to the lanes, drain slot with
       read-modify-write for a single half
   * - ``ocu_cull_lane`` (``CULL_LANES`` copies)
     - lane register and depth compare of one tile under the stamped direction
   * - ``ocu_slice_verdict``
     - test register and reduction of the lanes to the slice verdict, in request order
   * - ``ocu_dr_in``
     - depth-result port register and skid buffer with a registered ready, split into sample and update
       parts
   * - ``ocu_sample_count``
     - mask, popcount, add and write stages on ``u_qcnt`` with bypass, fresh and end flags, retire
       readout
   * - ``ocu_summary_update``
     - update buffer of 8 entries, epoch check, lane lookups, drains and merge of word halves
   * - ``ocu_slice_init``
     - sweep of every tile summary to neutral after reset and after each epoch change

Cull pipeline. Edges count from E0, the edge at which the spine's north register accepts the request, so
a request accepted in cycle n is registered at edge n.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - E0
     - ``cc_req_`` port register in ``ocu_cull_fanout``, with the configuration stamped on the request
   * - E1
     - slice port registers
   * - E2
     - bank addresses and enables latched by the SRAMs, pass register of ``ocu_cull_in``
   * - E3
     - lane registers (buffered summary or bank half) and the test register
   * - E4
     - slice verdict register (``sv_``)
   * - E5
     - landing register of the slice verdicts at the spine
   * - E6
     - merged verdict in the ``cc_vrd_`` port register

The verdict is therefore valid in cycle n + 7, and the specification's bound is 8. Between the E1
register and the macro pins lie about 13 gate levels: the tile enumeration of the slice's part of the
rectangle and the selection between request, sweep and update slot at each bank. While the request FIFO
is empty, the arriving request is its head and goes straight to enumeration. A flop in front of the pins
would cost a cycle and bring the latency to the bound of 8. The logic also adds delay ahead of the SRAM
hold check, and setup on these paths has 120 ps of slack at placement. The slices lie up to 100 um from
the merge, so the crossing from E4 to the landing register gets a whole cycle, and the merge of the four
FIFO heads runs from E5 to E6.

The spine sends a request only when every slice holds a credit and the merge has verdict space for it.
Each slice has 8 credits, one for each entry of its request FIFO, and returns one on ``cull_credit`` when a
request leaves the FIFO. The spine keeps a verdict FIFO of 16 entries for each slice, and a request takes
its verdict space when it is accepted, since ``sv_`` has no backpressure. A second bank cycle for two
words of one bank delays the request and every later one by one cycle.

Counter pipeline. Edges count from the beat's entry into ``ocu_sample_count``.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work in the following cycle
   * - C0
     - mask register: slot, end flag and the eight byte popcounts of the mask
     - read address and enable to ``u_qcnt`` from these flops, popcount of the bytes
   * - C1
     - popcount register (7 bits), read address latched by ``u_qcnt``
     - read data 218 ps after the edge, old count selected by one mux
   * - C2
     - add register: old count and popcount
     - saturating add
   * - C3
     - write register: new count
     - write port of ``u_qcnt`` driven from flops
   * - C4
     - count written by ``u_qcnt``
     -

The old count is zero for a fresh slot, and otherwise the youngest of the count in the write register,
the forwarded write and the memory word. The bypass serves beats of the same slot at distances 1, 2 and
3, because the macro inputs come from flops and its output feeds a flop through one mux. At distance 1 the
adder takes the write register, at distance 2 the add register loads from it, and at distance 3 the write
is forwarded, because the later beat's read is latched at the edge of the write and returns the old word.
The 40-bit add with its bypass mux takes one cycle. The popcount is added to the low 7 bits, and their
carry selects the upper 33 bits either kept or incremented, with the increment formed from the operand
alone. A slot's fresh flag makes its first beat after a readout write the popcount alone, so counts are
never cleared by a write.

A retire readout takes the read port in a cycle with no beat in the mask stage, once the slot's end flag
is set and no sample beat of the slot is in the mask, popcount or add stage or waits in ``ocu_dr_in``
(its port register or buffer, where a sample half waits for its update half). ``ocu_dr_in`` compares the
held beats' slots with the asked slot, the buffer's in a register one cycle behind, which is harmless
because a beat that has just left the buffer is in the mask stage. Beats of the slot are never held for
the readout, since the readout waits for them. Sample beats are held in ``ocu_dr_in`` only in the one
cycle before the readout goes, so a readout costs the link at most one beat. The spine asks only once
no ``ocu_dr_port`` register holds a beat of the slot, so every beat accepted on ``drK_`` before the ask
is inside the slice when the ask arrives. With
the end beat written and no later beat of the slot in flight, ``rc_valid`` follows ``rt_valid`` by 4 or 5
cycles at the ports of ``ocu_sample_count``. The slice's port register on ``rt_`` adds one cycle.

Summary updates. The banks have one port and no write mask, and a conflict-free request reads all four
banks, so updates cannot simply take bank cycles. Updates of the current epoch enter the update buffer of
8 entries, where an update of a buffered tile replaces its entry, and updates of another epoch are
discarded at its input. Every lane compares its tile against the buffer at the word that its bank reads,
and takes a buffered summary in place of the bank's. The buffer drains into bank cycles that no request
uses. Two queued halves of one word are merged into one write, and a drain of a single half reads the
word first. From seven entries the cull side gives every other cycle to a waiting drain, so drains start
before ``dr_ready`` falls, and ``dr_ready`` falls only if that is not enough. An epoch change empties the
buffer of old entries and cancels a drain in flight, and the sweep then writes every word to neutral over
256 cycles while the lanes report visible for words not yet swept.

The order between an update and the requests in flight with it is free. Within one epoch and compare
direction a tile's bounds only tighten, so an older summary culls less, never wrongly. A change of compare
direction within an epoch breaks this, and the driver then turns culling off until the next summary clear
(*Interface and behaviour*, section Configuration registers). A request sees
every update accepted 300 or more cycles before it (*Interface and behaviour*, section Cases where
requests meet). The first plan's rule, that a cull sees every update accepted before its bank read, could
not be kept under backpressure. Holding cull requests while an update waited outside the update buffer cut
the cull rate with updates on every beat from 51% to 1.4%. With the stall from seven entries, the cull
rate with updates stays at about 50%. The bench measures 51.1% and a worst latency of 18 cycles, against
the specification's 40% and 32 cycles.

Spine
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ocu_reset_pipe``
     - two-stage reset registers, one output for the spine and one for each slice
   * - ``ocu_cmd_decode``
     - command port register, decode register and one waiting entry for a DRAW, QUERY_BEGIN or
       QUERY_END (configuration commands never wait)
   * - ``ocu_config``
     - configuration registers, summary epoch, broadcast of ``cfg_epoch``
   * - ``ocu_cull_fanout``
     - ``cc_req_`` port register, stamping, credit counters of the four slices, broadcast on ``cull_``
   * - ``ocu_cull_merge``
     - landing registers, a verdict FIFO for each slice, tag FIFO, in-order merge into the ``cc_vrd_``
       port register with a skid entry
   * - ``ocu_dr_port`` (4 copies)
     - depth-result port register and skid entry, outboard of each slice
   * - ``ocu_retire``
     - retire queue of 64 entries, retire requests on ``rt_``, four-way sum, ``qr_`` output
   * - ``ocu_bv_state``
     - 1,024 visibility bits in 32 clock-gated groups of 32
   * - ``ocu_spec_table``
     - 16 entries of draws culled speculatively, each tagged with a retire sequence number
   * - ``ocu_fe_out``
     - draw verdicts and replays onto ``fe_``
   * - ``ocu_predicate``
     - decision stages D1 to D3, open slots, and the last four units with their connections

The rules that the retire and predicate units follow are given in *Interface and behaviour*, sections
Retire and Predicated draws, and the protocol was checked in the models of *Protocol models*. The draw
leaves the decode register of ``ocu_cmd_decode`` into D1. The decision and retire pipelines have these
steps.

.. list-table::
   :header-rows: 1

   * - step
     - work
   * - D1
     - draw registered, retire queue searched for entries on its volume with the head that retires in
       this cycle masked, visibility group of 32 bits read, open-slot test sampled
   * - D2
     - youngest match selected (sequence number S), with matches below the tail pointer ranking as
       younger, and visibility bit picked, bypassed from a retire of the same volume in the cycle before
   * - D3
     - decision, table entry written for a speculative cull, verdict into the ``fe_`` output
   * - ask
     - retire request for the head's slot on ``rt_`` once the previous retire has popped and no
       ``ocu_dr_port`` register holds a sample beat of that slot, slice answers landed on registers
       until all four are in
   * - add
     - two pair sums registered, with the visible flag (any count nonzero)
   * - decide
     - commit once the ``qr_`` register is free, no kind 2 verdict or replay tagged with the head's
       sequence number waits for ``fe_`` (``fe_tagged``, ``replay_tagged``), no draw in D3 can still be
       culled speculatively under it (``draw_tagged``), and, for a nonzero sum with entries to replay,
       no replays of earlier retires are still waiting
   * - R2
     - visibility bit written, queue head popped, table scanned for entries tagged S (released on a
       zero sum, marked for replay otherwise), result into the ``qr_`` register

A draw in D3 whose S equals the sequence number of the retire in R2, in the same cycle or the one before,
takes the retire's result directly. A draw in D1 does not see the entry that R2 pops in that cycle and
reads the new visibility bit through the D2 bypass. No table entry is therefore written for a retired
query. D3 uses the open-slot test sampled in D1, so QUERY_BEGIN and QUERY_END commands behind the draw do
not change its decision. Replays leave in retire order, because a retire with replays waits until the
replays of earlier retires are out. A retire commits only into an empty ``qr_`` register, so at most one
query result leaves every two cycles. ``ocu_fe_out`` sends a replay ahead of waiting verdicts, and the
table offers a replay only once the draw's speculative-cull verdict has been accepted on ``fe_``. The
front end reads a result as the release of every draw culled speculatively under its sequence number,
which repeats every 64 queries, so the decide step waits for the kind 2 verdicts and replays that carry
the head's number. ``fe_tagged`` and ``replay_tagged`` are registered, and ``draw_tagged`` covers the
draw in D3 in the cycle before its entry shows in ``fe_tagged``. ``draw_tagged`` leaves out a draw that
is rendered for an open slot or speculate_disable, and one that meets a table whose entries all wait
(``all_waiting``), so that a stream of draws on the retiring volume cannot hold the retire. Each visibility group's clock
gate is enabled for a write to the group and during reset, which gives every bit its reset value.

Speculation disable. The ``speculate_disable`` bit acts on draws and follows the command order.
``ocu_cmd_decode`` writes it when a CONFIG_WRITE to 0x0 leaves the port register, and stamps it on each
draw as the draw leaves the port register, so a CONFIG_WRITE accepted after a waiting draw cannot reach
that draw. The stamp travels with the draw through the waiting entry, the decode register and D1, and D1
ORs it into the open-slot flag that D2 loads. A draw under the bit is then decided as a draw inside an
open query: rendered when it has a match, by its visibility bit when it has none, and by the retire's
result when its query retires during the decision. The join stays away from the retire comparisons into
``d2_match``, which hold the top's worst setup path.

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - loads
   * - ``speculate_disable``
     - ``ocu_cmd_decode``
     - bit 2 of a CONFIG_WRITE to 0x0 as it leaves the port register; 0 in reset
   * - ``wait_speculate_disable``
     - ``ocu_cmd_decode``
     - ``speculate_disable`` while the waiting entry is free
   * - ``draw_speculate_disable``
     - ``ocu_cmd_decode``
     - the waiting entry's stamp or ``speculate_disable`` when the decode register loads
   * - ``d1_speculate_disable``
     - ``ocu_predicate``
     - ``draw_speculate_disable`` with the draw into D1

Boundary between the levels. A signal between spine and slice crosses in a whole cycle, from a flop in the
spine to a flop in the slice or back, with no logic after the launching flop. Every slice port is driven
by or lands on a flop within 20 um of its pin, with no logic between, and no path passes combinationally
through a slice. The slice registers its ``rst_n`` once more before use. In the spine the slice verdicts
land on the registers of ``ocu_cull_merge``, the credits on flops of ``ocu_cull_fanout`` and the counts on
registers of ``ocu_retire``, each before any logic.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is drawn for the east side, with its spine-facing edge to the west. Its outline is 1.4 : 1 tall
and sized for 52% starting utilization. Utilization is the standard-cell area after the scan swap divided
by the core area less the macros and their halos:

.. math::

   U = \frac{A_{std}}{W_{core} H_{core} - A_{macro}}, \qquad A_{std} = A_{synth} + 0.0729\,N_{flop}

Here A\ :sub:`synth` is the synthesized standard-cell area and N\ :sub:`flop` the number of flops. The
swap turns every DFFHQNx1 (0.2916 um2) into an SDFHx1 (0.3645 um2), 0.0729 um2 more. Every macro keeps a
halo of 2 um, so the macro term is

.. list-table::
   :header-rows: 1

   * - macro
     - with halo (um)
     - area (um2)
   * - bank, 4 off
     - 20.72 x 46.00
     - 4 x 953.12 = 3,812.48
   * - register file
     - 12.36 x 32.00
     - 395.52
   * - A\ :sub:`macro`
     -
     - 4,208.00

The core lies 1.08 um inside the die on every side. At RTL freeze the die width W was solved from
(W - 2.16)(1.4 W - 2.16) = A\ :sub:`std` / 0.52 + 4,208.00 um2 and rounded to a multiple of 0.144 um,
the least common multiple of the M1 pitch (0.036 um) and the M5 pitch (0.048 um). The height is 1.4 W
rounded to a multiple of the 0.27 um row. The mirrored copy then keeps its vertical tracks and its rows on
grid. The outline has been held at that size since, because the outline goal and the top floorplan rest
on it, and the flow's floorplan stage sets it as given. Repairs of the RTL after the freeze fill it a
little further.

.. list-table::
   :header-rows: 1

   * - item
     - at RTL freeze
     - current synthesis
   * - cells
     - 13,974 (13,969 standard cells and 5 macros)
     - 14,048 (14,043 standard cells and 5 macros)
   * - flops
     - 1,838 DFFHQNx1
     - 1,839 DFFHQNx1
   * - A\ :sub:`synth`
     - 1,725.7 um2
     - 1,732.3 um2
   * - A\ :sub:`std`
     - 1,725.7 + 1,838 x 0.0729 = 1,859.7 um2
     - 1,732.3 + 1,839 x 0.0729 = 1,866.4 um2
   * - core area needed at 52%
     - 1,859.7 / 0.52 + 4,208.00 = 7,784.3 um2
     - 1,866.4 / 0.52 + 4,208.00 = 7,797.2 um2
   * - die (outline)
     - 76.464 x 106.920 um (531 x 0.144, 396 x 0.27)
     - 76.464 x 106.920 um
   * - core
     - 74.304 x 104.760 um
     - 74.304 x 104.760 um
   * - starting utilization
     - 1,859.7 / (74.304 x 104.760 - 4,208.00) = 52.0%
     - 1,866.4 / (74.304 x 104.760 - 4,208.00) = 52.2%

The first synthesis, of 14,190 cells, gave an outline of 76.608 x 107.190 um. The outline first planned
for 24,000 cells was about 82 x 115 um, for an A\ :sub:`std` of about 2,500 um2.

Macro arrangement
~~~~~~~~~~~~~~~~~

The four banks stand in two columns of two, with a channel of 14 um between the macro edges of the
columns (13.952 um on the placement grid). The west column is mirrored (MY) with its pins facing east,
and the east column is R0 with its pins facing west, so every bank pin faces the channel, which holds the
bank registers and the lane data registers. Bank ``{ly[0], lx[1]}`` goes to the column given by ``lx[1]``
and the row given by ``ly[0]`` (``ly[0]`` = 0 north). The two banks of a column are 4 um apart, their
halos touching, and the column stands centred in the core height. The channel is held to a placement
density of 50%, because both columns' pins and the register rows share its routing.

The cull intake, lane decode and verdict logic fill the area west of the banks. The depth-result intake,
the sample counter and ``u_qcnt`` lie east of the banks. ``u_qcnt`` is R0 with its pins facing west and
stands against the east core edge, level with the southern bank row. The ``dr_`` pins and their port
flops then have the east edge north of it to themselves. The logic area is split between the west strip
and the strip east of the banks in the ratio of the units' synthesized areas (``ocu_dr_in``,
``ocu_sample_count`` and ``ocu_summary_update`` east of the banks). Macros are placed on a grid of
0.432 um in x and 2.16 um in y, which keeps them on the sites, on the M1, M3 and M5 tracks, on the rows
and with their M4 pins on track.

The arrangement needs a core at least 92 um high (two banks, the 4 um gap between them and a halo above
and below) and 63.8 um wide plus the two logic strips (the bank columns and channel, 47.44 um, their outer
halos, 4 um, and the register file with its halos, 12.36 um). The height does not bind at 1.4 : 1, since
the core is 104.76 um high. The width does. The core of 74.304 um leaves the two strips 10.50 um together.
The area ratio of the current synthesis (692.4 um2 west, 1,039.9 um2 east) gives the west strip 4.2 um,
enough for the flops of the spine-side ports within 20 um of their pins, and the east strip 6.3 um. The rest of the logic also fills
the rows north and south of the bank columns, 7.2 um and 5.6 um high.

Pins and layers
~~~~~~~~~~~~~~~

The spine-side pins are on M4 and M6 on the west edge, grouped by interface, with ``clk`` on M4 at the
edge's mid-height. North of ``clk`` lie ``sv_`` and then ``cull_``, south of it ``cfg_``, ``rt_``,
``rc_``, the reset and strap pins, and the scan pins. The ``dr_`` pins are on the east edge, north of
``u_qcnt``. The slice routes on M1 to M6, and signals are routed from M2 up, since M1 holds the cell pins
and rails.

Top
~~~

The die holds the two slice columns, the spine strip between them, and a strip outboard of each column
that holds the depth-result port registers. Each slice's spine-facing edge borders the spine strip. North
ports (``cc_``, ``cmd_``, ``fe_``, ``clk``, ``rst_n``, ``cluster_id``) sit on the spine's north end, and
``qr_`` and the scan ports on its south end. The ``drK_`` pins are on the west die edge for slices 0 and
1 and on the east die edge for slices 2 and 3, level with their slices. The top routes signals up to M7,
and over the slices on M7 only. The flow builds the top outline from the slice outline of
76.464 x 106.920 um as follows.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die width
     - 2 x (1.08 + 6 + 76.464) + 24 = 191.088 um (1,327 x 0.144)
   * - die height
     - southern slices at 2.112 um and northern slices at 119.040 um (both on the 0.192 um track grid),
       plus 106.920 um, a 1 um halo and the 1.08 um margin, rounded up to 228.150 um (845 rows)
   * - spine strip
     - 23.3 um (23.328 um between the columns, which stand on the 0.432 um grid)
   * - gap between the slices of a column
     - 10.0 um (10.008 um), against the specification's 12 um
   * - outboard strips, core edge to slice
     - 6.3 um west, 6.4 um east

The outline first planned gave about 200 x 250 um by the same sums. The outboard strips were 4 um at
first (4.1 and 4.2 um): with the slices' 1 um halo that left 3.1 um of rows for the depth-result port
registers, their hold buffers and the input buffers, and the top's first global route stopped when
detailed placement found no room there (DPL-0036; first full pass record). They are 6 um now. The slices are placed with
``place_macro`` on the top's track grid, the west pair MY and the east pair R0.
Their boundary registers in the spine stand level with the slice pins that they serve, so that each
crossing is a short flop-to-flop path.

Clocking
--------

The clock enters at the north end of the spine. A trunk runs down the spine, 5.4 um east of its centre
line, to the die centre, and an H branches north and south along the centre line to the height of the
slice clock pins and then east and west to the four pins, so every slice pin sees the same wire and
buffers. The trunk keeps off the centre line so that both legs of the H find the same free tracks: on the
line, the trunk took the north leg's M5 track, and the north leg went to M7 and reached its slices 3 ps
later than the south one. The trunk and the H are placed by script and end at tap buffers. Below each
tap the tree builder makes the leaf tree for the spine's flops, with every gated net listed, and leaf
nets that miss the spine's spread are balanced by inserted buffers after the tree. The spine's boundary
registers for slice K hang on taps of the branch that feeds slice K. The outboard depth-result registers
are fed by taps whose buffers stand in the gap between the slices of a column, since the top places no
cells over a slice.

The trunk and the H nets carry a non-default rule of twice the minimum spacing on M2 to M7. Their width
stays at the minimum, because the kit's width table allows no width between 0.032 um and 0.16 um on M6
and M7 (and none between 0.024 um and 0.12 um on M5), so a double width is not legal. The spacing halves
the coupling to neighbours. The longest of them, the net from the centre buffer to the H nodes and the
gap taps, has about 300 um of wire and four BUFx12 inputs, about 60 fF, so it carries about 40 uA on
average at 1 GHz and 0.7 V. The kit's technology file gives no current limit for the layers.

As built (``flow/cluster/cts.tcl``): a root BUFx12f at the clock port, the trunk to a BUFx12 at the die
centre, which drives the two H nodes and the two gap taps; each H node drives the branch buffers of its
two slices and a leaf tap for its half of the spine; each branch buffer drives its slice's clock pin and
the tap of that slice's boundary registers. All but the root are BUFx12, and all are placed on free
sites and held there. With a BUFx12 root the slice clock pins arrived 3 to 5 ps after the middle of their
windows (174.2 ps at SS and 109.1 ps at FF in run R8), and the BUFx12f takes 4.7 ps off at SS and 2.6 ps
at FF, measured by swapping it into run R8's routed top. Before
legalisation at placement, every boundary register that global placement put beside another slice, or
outside the spine strip, is moved level with the slice pins that it serves
(``flow/cluster/place_boundary.tcl``), so that each one joins its slice's branch. Only cells in the
outboard strips join the gap taps. Before the tree, each clock gate whose flops lie more than 40 um apart
(Manhattan span of a group) gets a copy for each further group of its flops within 40 um, with the same
clock, enable and test enable, and every gate stands at the centre of its group. The placer spreads a
gate's 32 visibility flops over the spine, the column gaps and the outboard strips when the spine is full:
in the first pass of run R9 one gate's flops reached from x = 54 to 188 um, and its tree clocked them up
to 487 ps at SS, 75 ps after every other spine flop. With the copies (91 of them on that placement) the
spine's flops lay within 357 to 412 ps at the tree stage. After the tree, sinks more than 25 um from their
leaf driver get a buffer beside them, and the leaves are padded with BUFx2 chains up to the slice
registers' arrival, the
mean of the four slice pins plus the slice registers' insertion from their pin as flat timing sees it
(234 ps, set by ``SLICE_LATENCY_SS`` in the Makefile); sinks that share a net with tree buffers get
their own pads. The four slice-branch taps are aimed one pad step (22 ps at SS, ``CLUSTER_BOUNDARY_LEAD``)
ahead of that target. They carry only the registers that capture ``rc_count`` and ``sv_data`` straight
from the slice pins (``answer_count`` and ``sliceK_verdict``) and each slice's reset register, and the
slice budgets below leave the hold offset of such a capture register to the spine. Run E1 aimed them
at the target and found them 11 ps after the slice registers at SS once routed, and the minimum output
delay outside the slice then reached -9.7 ps against 0 ps. The paths from the slice pins into them had
over 600 ps of setup slack, and those from them into the spine over 79 ps, which the earlier clock only
increases.

Inside the slice, the SRAM clock pins are taken off the tree builder's macro tree and hung on the register
tree at the depth that gives their budget, because the tree builder would otherwise clock them far ahead
of the flops.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - budget
     - SS (ps)
     - FF (ps)
   * - top clock port to each slice clock pin
     - 170, the four pins within 10
     - 106, within 6
   * - slice clock pin to slice flops
     - 250, within 25
     - 150, within 15
   * - slice clock pin to SRAM clock pins
     - 200, within 25
     - 120, within 15
   * - top clock port to spine flops
     - 420, within 25
     - 252, within 15
   * - largest insertion
     - 437.5 (plan 445, limit 595)
     - 262.5
   * - skew across both levels, SRAM pins included
     - 85 (limit 100)
     - 51 (limit 100)

The FF figures are the SS figures scaled by 0.6, the ratio of the kit's LVT buffer delays (BUFx4 at light
load, about 17 ps at FF against 28 ps at SS). Wire delay does not scale with the corner, so the real FF
figures come out slightly larger. They are estimates for the hold budgets below, and the flat clock report
gives the measured values at both corners.

The slice clock pin's FF figure is the exception: it is a budget that flat timing checks, and it is taken
from the H as built rather than from the cell ratio. The H is four buffer stages (a BUFx12f root and
three BUFx12) and about 250 um of M6 and M7 wire at double spacing from the port to each pin, and its wire
does not scale with the corner. In run E1
the four pins arrived at 170.7 to 172.4 ps at SS and 106.3 to 107.7 ps at FF, a ratio of 0.624, against
the 0.6 of the first estimate, which had put the FF window at 99 to 105 ps. The window is therefore
170 x 0.624 = 106 ps at FF, with the same 6 ps width; the SS window is unchanged. Both windows hold
only for the one H: a faster H that met the old FF window (at most 105 ps) would arrive at most 168 ps
at SS, inside a band of 3 ps at the low edge of the SS window.

Insertion and skew. With the pins and sinks at the edges of their windows, the latest slice flop is at
175 + 262.5 = 437.5 ps and the earliest SRAM pin at 165 + 187.5 = 352.5 ps, a spread of 85 ps across both
levels. The spine's flops lie between 407.5 and 432.5 ps, inside that range. The largest insertion of
437.5 ps leaves 157.5 ps to the specification's 595 ps. The planned insertion of 445 ps adds the flop
spread in full to 170 + 250 ps.

SRAM offset. The SRAM clock pins are 50 ps early on purpose, so that most of their 50 ps hold is met by
the flops' clock-to-output, and their 218 ps read gains the same 50 ps. At FF the offset scales to about
30 ps. The 5% derates act on the two branches below the point where the flop and SRAM trees part (at most
about 150 ps and 120 ps at FF), which takes 7.5 + 6 = 13.5 ps, so about 16.5 ps remain. The SRAM hold at
FF is then met as follows.

.. list-table::
   :header-rows: 1

   * - term
     - ps at FF
   * - SRAM hold, 50 ps plus 10% for its typical-only view
     - 55
   * - hold uncertainty
     - 8
   * - derated offset of the SRAM pin ahead of the launching flop
     - -16.5
   * - launching SDFHx1 clock-to-output, early derate, at least
     - -25
   * - shortfall
     - 21.5

A BUFx2 hold buffer adds about 14 to 17 ps at FF, so each SRAM input must leave room for two hold buffers
between its launching flop and the macro pin. The hold repair covers about 370 macro inputs in each slice.

Boundary hold between spine and slice. The common part of the clock path of a spine boundary register and
a slice flop ends at the last H buffer ahead of the slice pin, at most 170 ps at SS. Below it the slice
side has its own 250 ps tree, and the spine side has the leaf tree that takes its register to 420 ps, so
each side has about 250 ps at SS, 150 ps at FF, that is not common. The hold budget at FF is

.. list-table::
   :header-rows: 1

   * - term
     - ps at FF
   * - 5% early derate on the launch side's 150 ps
     - 7.5
   * - 5% late derate on the capture side's 150 ps
     - 7.5
   * - capture sink later than launch sink (50 ps at SS)
     - 30
   * - hold uncertainty
     - 8
   * - launching SDFHx1 clock-to-output, early derate, at least
     - -25
   * - data delay still needed
     - 28

The capture flop's own hold time, negative in the kit's Liberty, is kept as margin. The 28 ps are added by
hold buffers at the receiving end, at most two for each boundary bit. The slice carries them on its
inputs and the top on the spine's boundary inputs, as the slice budgets below state. The budgets at SS
put the boundary sinks within 30 ps of each other, and the 50 ps bound leaves room for the tree
builder's error.

Coarse-cull port. The port's 650 ps input and output delays leave 350 ps inside the cluster each way,
counted from the mean clock arrival at the registers. On the input side the 350 ps hold the port buffer
(about 35 ps at SS), the short wire to the port register, its setup (about 25 ps) and the 30 ps setup
uncertainty, which leaves about 260 ps. On the output side they hold the register's clock-to-output (about
60 ps at SS), the output buffer driving 5 fF (about 55 ps) and the uncertainty, which leaves about 205 ps.
Any clock offset of the port registers from the mean comes
straight off the remainder, so the ``cc_`` registers belong to the spine's 25 ps spread like every other
spine flop, and the tree may not clock them early to favour either direction.

Slice budgets
-------------

The slice is implemented and timed on its own against the clock latency and port delays below, and the
same figures must hold in each of its four placed contexts in flat timing. Every slice port is driven by
or lands on a register near its pin, and so is the other end of every port in the top (a spine register
for the spine-side ports, a port register of ``ocu_dr_port`` for ``dr_``). A budget therefore splits one
register-to-register path between the two levels.

Clock latency. The slice is timed with its clock pin at 170 ps at SS and 106 ps at FF from the top's
clock port, as in the Budgets table, so that its registers sit at the same 420 ps as the spine's. Port
delays are counted from the mean clock arrival at the slice's registers (``at_mean_arrival``), which is
also the mean arrival of the registers at the far end.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - far end
     - func, max at SS (ps)
     - func, min at FF (ps)
     - shift, max (ps)
   * - ``cull_valid``, ``cull_data``, ``cfg_epoch``, ``rt_valid``, ``rt_slot``
     - in
     - spine register
     - 600
     - -20
     - 4,500
   * - ``rst_n``, ``slice_id``, ``cluster_id``, ``scan_en``, ``scan_in``
     - in
     - spine register or strap
     - 600
     - -20
     - 4,500
   * - ``cull_credit``, ``sv_valid``, ``sv_data``, ``rc_valid``, ``rc_count``, ``scan_out``
     - out
     - spine register
     - 600
     - 0
     - 4,500
   * - ``dr_valid``, ``dr_data``
     - in
     - port register beside the slice
     - 450
     - -20
     - 4,500
   * - ``dr_ready``
     - out
     - port register beside the slice
     - 450
     - 0
     - 4,500

The minimum delays in the ``shift`` mode are those of the ``func`` mode. The scan ports carry 600 ps in
the ``func`` SDC only so that every port is constrained. With ``scan_en`` held low their paths are idle
in that mode, so flat timing holds their maximum delay to the ``shift`` budget alone and their minimum
delay to the ``func`` one.

The slice's SDC and its sign-off configuration carry these figures, -20 ps included.

Setup at SS. Outside the slice, a spine-side path has the launching register's clock-to-output (about 65 ps
for an LVT SDFHx1 with the 5% derate), the clock offset between the two registers and the wire along the
spine. The offset is at most 60 ps. Half of each level's 25 ps spread, 12.5 ps on each side, gives 25 ps,
the slice pins add 10 ps, and the 5% derate on the 250 ps of clock path on each side that the two registers
do not share adds 25 ps. That leaves about 475 ps of the 600 ps for the spine's wires and repeaters, enough
for a request register at the north end to reach the southern slices. Inside, 1,000 - 600 - 30 ps of
uncertainty leaves 370 ps for the port buffer, at most 20 um of wire and the register's setup, which need
about 100 ps. The ``dr_`` port registers stand in the 6 um strip next to the slice's depth-result pins, so
their outside part is short and 450 ps is enough.

Hold at FF. The launching register's clock-to-output is at least 25 ps, and the clock offset between a
spine boundary register and a slice register is at most 45 ps, 30 ps from the 50 ps balance of boundary
sinks and 15 ps of derate (see Boundary hold between spine and slice). The receiving level carries that
offset. A slice input may therefore change 20 ps before the mean arrival, and the slice keeps its own
input paths long enough for that and the 8 ps of hold uncertainty. A slice output only has to hold past
the mean arrival, and the spine's boundary registers carry the offset on their side. Where a spine
register captures a slice output with no logic between, as ``rc_count`` and ``sv_data`` do, only an
earlier clock can carry it: the register's hold time (3 ps at SS) and the hold uncertainty come on top of
any lateness of its clock. The top therefore clocks those registers one pad step ahead of the slice
registers (Clock tree, as built). The minimum delays are checked at SS as well as at FF, since the slice's
sign-off applies one SDC at both corners.

Scan shift. The top gives every scan port 40% of the 10 ns period outside the cluster. A slice's chains
reach the south end of the spine through up to 250 um of spine wiring, so the slice's scan and other ports
get 4,500 ps outside the slice in the ``shift`` mode. Of these, 4,000 ps lie outside the cluster and
500 ps are left for the top's wiring.

The scan inputs of the northern slices run from the ports at the spine's south end for up to 150 um, and
the slice's first hold buffer behind ``scan_in`` is a BUFx2. With a BUFx2 port buffer the slew at the slice
pin reached 347 ps, that hold buffer took 179 ps, and the path to the scan flop's SI pin missed setup in the
functional mode by 4.3 ps flat (run R8). Each top port that feeds a slice pin 40 um away or more therefore
gets a BUFx4f port buffer and a BUFx4f repeater beside the slice pin
(``flow/cluster/place_boundary.tcl``).

Power grid and static IR drop
-----------------------------

The slice grid has M1 and M2 rails on every row pair (0.54 um pitch), M5 straps 0.12 um wide on a
2.7 um pitch and M6 straps 0.288 um wide on a 5.4 um pitch. The M6 straps are the slice's supply pins.
The macros' M4 supply rails join M5 straps of their own: 1.08 um apart over the register file and 2.7 um
apart over the banks. With M5 straps 5.4 um apart the routed slice read 0.748% of drop, and almost all
of it lay below M5: 2.0 mV in the M1 and M2 rails and 1.2 mV in the via stacks from M2 to M5. Halving the
strap pitch shortens the rails between feeds and doubles the stacks, and the slice then read 0.46% (power
grid record). The routed slice uses about 13% of its M5 tracks, so the denser straps cost no routing.

The top has M5 and M6 straps over the spine, as in the slice, and M7 straps 0.544 um wide on a 10.8 um
pitch. Over each slice a macro grid lays M7 straps on a 5.4 um pitch that cross every M6 supply pin of
the slice with a full via array. Above them, M8 straps 1.96 um wide on a 6.0 um pitch (the deck's largest
width, 2.0 um, at the 1.0 um spacing that wide straps need) and M9 straps 1.6 um wide on a 10 um pitch
carry the supply from the supply points. M8 and M9 carry no signals. The top is fed at supply points on
M9 on a 40 um pitch for each rail, each point a pad-sized group on the straps.

The first routed top read 3.52% of drop with M8 and M9 straps 1.6 um wide on a 20 um pitch. Solving the
grid again with the upper layers made nearly ideal in turn showed where the 24.7 mV at the worst slice
went: 2.9 mV in M9 and its vias, 10.6 mV in M8 and the M7 to M8 vias, 5.8 mV in M7 and the M6 to M7 vias,
and 5.4 mV in the slice's own M6 pins as the abstract gives them. M8 spreads the current sideways from the
pad columns, which stand 40 um apart, so it was widened first.

The static drop budget of 3% of the supply on each rail is shared out between the levels, since their drops
add. At the typical corner's 0.70 V:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop (mV)
   * - slice, from its M6 pins to its cells
     - 0.75%
     - 5.25
   * - top, from the supply points to the slice pins and the spine's cells
     - 2.25%
     - 15.75
   * - total per rail
     - 3%
     - 21.0

Estimated power at TT is 40 mW a slice, macros included (each bank counts 4 mW and each register file
3 mW, 19 mW a slice), and 15 mW for the spine, 175 mW in all. The 40 mW were estimated for the slice
first planned, and are kept for the smaller slice as a bound. That is 250 mA on each rail, or about 8 mA at
each of the 30 supply points of a rail on the die of 191.088 x 228.150 um. The power density of
4.0 W/mm2 is 2.51 times the 1.6 W/mm2 at which a grid of this kind (M9 at 0.4 ohm a square, points on the
straps under a 16 um pad, 50 um apart) read 1.3% of drop, as the sign-off command's notes on closing
record for ASAP7. The drop grows with the power density and with the square of the pitch, so the estimate
is 1.3% x 2.51 x (40/50)^2 = 2.1% for the top, against its 2.25%. That estimate assumed a mesh as strong
as the one in the notes, and the first routed top, with thinner M8, read 3.52%. The supply points stay
on their 40 um pitch, and the grid above M6 is sized for the current instead, as described above.

The top sees the slices as abstracts, which carry no current of their own. The top's IR run must therefore
carry the slices' power, and each slice instance counts with at least 40 mW, or with the slice's own
measured power where that is higher. This is set in the top's sign-off configuration. Before placement,
``make cluster-grid-ir`` solves the top's grid alone with each slice at its measured power, as built and
with the upper layers made nearly ideal in turn. It is a design aid, and the sign-off command's IR check
on the routed top is the figure that counts.

Threshold flavours and cell shares
----------------------------------

Flops and clock buffers are LVT. Other logic is RVT by default, and SLVT is allowed on at most 35% of the
cells of each level, for the die's leakage budget. Hold buffers stay under 10% of the cell area. Both
shares are measured on the final layout by the project's own scripts.

.. list-table::
   :header-rows: 1

   * - flavour
     - slice cells
     - share
     - spine cells
     - share
   * - LVT
     - 2,812
     - 20.1%
     - 6,949
     - 24.9%
   * - RVT
     - 6,803
     - 48.7%
     - 12,780
     - 45.8%
   * - SLVT
     - 4,354
     - 31.2%
     - 8,191
     - 29.3%

The counts are those of the current synthesis, with the 32 clock gates among the spine's LVT cells. The
slice's SLVT share is 3.8 points below the limit before placement, so timing repair must recover SLVT
cells where slack allows rather than add them. The hold repair estimated above, two BUFx2 of 0.0729 um2 on
each of about 370 SRAM inputs and 61 spine-side inputs in a slice and on each of the 53 boundary inputs of
each slice at the top, comes to about 63 um2 in a slice and 31 um2 at the top, a few percent of their cell
areas. The bank addresses and enables pass through the logic in front of the bank pins, which supplies
part of that delay, so the estimate is a bound.

Scan
----

Every flop is a scan flop. The flow keeps synthesis off DFFHQx4, which has no scan twin, and an odb script
swaps every DFFHQN for an SDFH after the floorplan and power grid. SDFH has only a QN output, so the chains
invert at every stage. Chains are stitched by placement within each partition, four in each slice and four
in the spine, and no chain crosses a partition boundary. The RTL drives ``scan_out`` low, and the stitching
stage after global placement connects the chains to the scan ports.

.. list-table::
   :header-rows: 1

   * - chains
     - partition
   * - 0 to 3
     - spine
   * - 4K+4 to 4K+7
     - slice K

Clock gates are ICG cells behind the wrapper ``ocu_clock_gate``, with the test enable on ``scan_en``. The
SRAM wrappers block every access while ``scan_en`` is high. In the ``shift`` mode the scan ports have 40%
of the 10 ns period outside the cluster, ``scan_en`` too. The flow's SDC leaves ``scan_en`` free, so that
shift paths get hold repair. The ``func`` mode holds it at 0 by case analysis, and the ``shift`` mode leaves
it free with the port budget of its level, so that the flops behind the clock gates are clocked (the kit's
ICG passes no clock edge in the timer while its test enable is held at 1) and ``scan_en``'s own paths are
timed.

Verification
------------

The specification and a Python reference model of the cluster at transaction level come before the RTL.
The self-checking top-level testbench is written from the specification alone, independently of the
RTL. It runs on Verilator and covers both levels, with the slices tested where they stand. The slice's
sign-off uses the same bench. Every output is checked against the model, and where the specification
leaves an order free the bench accepts each allowed outcome. The runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - the throughput and latency figures below, in two phases
   * - ``random``
     - random traffic on every interface
   * - ``random_stall``
     - random traffic with random backpressure on every output
   * - ``random_config``
     - random traffic with frequent configuration writes, summary clears and updates of other epochs
   * - ``reset``
     - resets of the minimum length in mid-traffic, with an access in the first cycle after each
   * - ``cluster``
     - the ``cluster_id`` strap at each of its four values
   * - ``meet``
     - each case of *Interface and behaviour*, section Cases where requests meet
   * - ``review``
     - the directed cases of the design review
   * - ``predicate``
     - open queries, replay order, visibility bits, full speculation table, full retire queue, waiting
       commands, sequence wrap, and the directed cases of the protocol models
   * - ``backpressure``
     - each output's ready held low for long, and all of them together, then the slices' request FIFOs
       held full by second bank cycles and update drains, and four summary clears in consecutive cycles
   * - ``vectors``
     - request and command vectors generated by the reference model
   * - ``count_carry``
     - counter words loaded just below every power of two from 2^8 to 2^40 and at the maximum, then
       counted across the carry and into saturation

The ``count_carry`` run writes counter words into the register-file models, which the bench may not do
where it also runs on netlists. It is therefore an extra bench in each level's sign-off configuration,
built from the same file with ``COUNT_PRELOAD`` defined, and it does not count at a release.

The design-review cases and the runs that cover them are listed in *Design review*.

The workload run measures the figures below over at least 2,000 cycles. Its first phase offers
conflict-free requests every cycle, each giving a slice at most ``CULL_LANES`` tiles, and sample beats on
all four depth-result links every cycle, without updates. A query ends about every 250 cycles, and each
readout may cost each link one beat, so the sample rate holds only at such a retire rate (a retire every
78 cycles would give 98.7%). Its second phase carries updates on every beat of every link. The run's
activity also serves for the power estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - phase
     - bound
     - bench
   * - ``cull_rate_pct``
     - without updates
     - at least 99
     - 100.0
   * - ``sample_rate_pct``
     - without updates
     - at least 99
     - 99.7
   * - ``cull_latency_cycles``
     - without updates
     - at most 8
     - 7
   * - ``cull_rate_updates_pct``
     - with updates
     - as in *Interface and behaviour*, section Coarse-cull verdict
     - 51.1
   * - ``cull_latency_updates_cycles``
     - with updates
     - as in *Interface and behaviour*, section Coarse-cull verdict
     - 18

The bench prints each figure as ``FIGURE name value``, and the sign-off reads the first three as
``bench_cull_rate_pct``, ``bench_sample_rate_pct`` and ``bench_cull_latency_cycles`` against the
specification's goals.

The query, retire, speculation and replay protocol is model-checked in Murphi, as described in *Protocol
models*. One model covers the messages between front end, spine, slices and depth-test units with two
slots on one or two bounding volumes and a table of two entries. The other covers the spine's predicate
pipeline cycle by cycle with all its tables. ``make model`` runs both outside CI, and ``make model-seeds``
shows that each seeded error is found. Each counterexample is a directed case of the ``predicate`` or
``review`` run. The proof of the saturating 40-bit add on its own, with smtbmc and z3, is planned.

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - check
     - run
   * - scan shift simulation of the placed netlists through each of the 20 chains
     - ``make scan-sim``, shown to fail by ``make scan-sim-fault``
   * - the placed levels and the flow's settings held to the floorplan and scan targets (utilization,
       keep-outs, pin sides, macro orientation, chains and routing layers)
     - ``make check-floorplan``, shown to fail by ``make check-floorplan-fault``
   * - four-state simulation (Icarus) in which no control output is unknown after reset
     - ``make reset-sim``, shown to fail by ``make reset-sim-fault``
   * - flat timing across both levels at SS and FF, in both modes, with each slice instance's parasitics:
       the slice budgets in each of the four placed contexts, setup and hold of every crossing class
       between spine and slice with its hold buffers, the coarse-cull port against its reference register,
       the SRAMs against their flops, and the steps of the cull and counter pipelines
     - ``make flat-timing``, shown to fail by ``make flat-timing-fault``
   * - flat clock report at SS and FF in both modes, with insertion at every slice clock pin, slice flop,
       spine flop and SRAM clock pin, the earliest and latest flop of each level, and the skew across both
       levels
     - ``make clock-report``, shown to fail by ``make clock-report-fault``
   * - tables of both reports for the integration notes and the run records
     - ``make measure-tables``, shown to fail by ``make measure-tables-fault``
   * - hold-buffer share, SLVT share and utilization on the final layout
     - ``make cell-shares``, shown to fail by ``make cell-shares-fault``
   * - clock-pin slew on every clock-tree pin
     - not needed: no SDC of either level sets a clock-path slew limit, and the sign-off command's
       electrical check covers every pin's slew against Liberty

Each such check fails on a missing input or an unread report, and is shown to fail once on a bad input.
``make ci-flow`` takes the slice through global placement and fails on an unconstrained endpoint, an SDC
object that matches nothing, an illegal macro or an unconnected supply.

Sign-off is the installed ``signoff`` command, configured for the slice and for the top. CI runs its lock,
design, bench, coverage and mutants checks on both levels, and its early checks on each placed level.
``make signoff`` rebuilds every level from a clean checkout to GDS, runs the command in full on the slice
and then on the top, and runs the scripts above; it fails if any of them fails.
Every miss stands in the pending list with its figure until it is met.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit named in the README's status section. Coverage by the bench is 100% of
lines and branches at both levels (the sign-off command's coverage check, at least 90%). A later RTL
change needs a reason from a report, a review or a failing test, written in its commit message.

Flow
----

Synthesis is OpenROAD-flow-scripts at the slow corner, with an empty adder map, ``SYNTH_ARGS = -noabc``,
the flavours LVT, RVT and SLVT (LVT first, for flops and clock buffers), DFFHQx4 barred and the hierarchy
kept. The project's own Tcl stages follow, each saving a database and rerunning only when the content of
its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - run
   * - floorplan
     - outline from the synthesized netlist, macros by query and data flow, halos, channel density, taps,
       pins
     - ``make slice-floorplan``, ``make cluster-floorplan``
   * - power grid
     - rails, straps and macro connections, supply pins on M6 (slice) or supply points on M9 (top)
     - ``make slice-pdn``, ``make cluster-pdn``; the top's supply points are set in its sign-off
       configuration
   * - scan swap
     - every DFFHQN to SDFH by odb
     - ``make slice-scan``, ``make cluster-scan``
   * - placement
     - timing-driven global placement, chain stitching by location, detailed placement, design repair,
       setup repair
     - ``make slice-place``, ``make cluster-place``
   * - clock tree
     - trunk and H by script at the top, leaf trees by the tree builder, SRAM clock pins moved to the
       register tree, balancing buffers, timing repair at SS and FF
     - ``make slice-cts``, ``make cluster-cts``
   * - routing
     - global and detailed routing, signals to M6 in the slice and to M7 at the top
     - ``make slice-route``, ``make cluster-route``
   * - ECO
     - at the top, slew, load and hold repair on the routed database and a route of the changed nets
     - ``make cluster-eco``
   * - views
     - GDS, LEF, netlist, SPEF, SDC, and one Liberty per corner, each written in its own session
     - ``make slice-gds`` and ``make slice-handoff`` (the slice's views, from its routed database, which
       the top reads), ``make cluster-gds``, and ``make handoff`` (both levels' views in one place)

The top's ECO stage sits between routing and the views, and ``make cluster-final`` reads its database.
It reads the parasitics of each corner, which are the routed SPEF or, when ``CLUSTER_ECO_PARASITICS``
names a sign-off run's parasitics folder, that run's own extraction. Slew and load violations are
repaired with a 10% margin, hold where its slack is under ``CLUSTER_ECO_HOLD_MARGIN`` (4 ps), and setup
only where it is negative. New and resized cells are legalised with every other cell locked. A cell
whose threshold flavour changed in place keeps its wires, because the kit's flavours share their pin and
routing shapes and differ only in the implant layers, so such a swap needs a new GDS and no routing.
Every wire is set aside during the repair and returned to its net unless that net changed, because the
repair's trial moves and the incremental global route can drop the wires of nets that end unchanged.
The nets whose pins changed lose their wires and are routed again by ``flow/eco_route``, and every other
wire is held word for word. New cells with pin or obstruction shapes on M2 are moved to the nearest site
within 5 um that no held wire crosses. The changed nets are routed with the held wires as obstructions,
one routing session a round (*ECO route on the routed top*). A new marker in the changed region gets an
obstruction on its layer, and the changed nets that it names are routed again, for at most four rounds.
With nothing to repair, the stage copies the routed database.

The stage fails, and writes no database, when any of these holds:

- the route leaves a new marker in the changed region after four rounds, or changes a held wire,
- the router's layout check of the whole top, run on the real wires, finds a marker that the routed
  database did not have,
- an antenna violation appears, or a net is left open,
- setup or hold at SS or FF is worse than before, to the 0.1 ps that the reports print.

The slice runs first, and its abstract feeds the top. The views are written from an SDC without a driving
cell on the clock port, since the timing model would otherwise count that cell into every arc.
