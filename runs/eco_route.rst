ECO route on the routed top
===========================

Release 1.1 adds cells to release 1.0's final top, and only the nets that the edit changes may be routed
again. ``eco/route.tcl`` holds the procedures that the release 1.1 stage (``eco/speculate_disable.tcl``)
calls for that once the incremental global route has given the changed nets their guides, the held
wires are back on their nets and the changed ones are destroyed:

.. list-table::
   :header-rows: 1

   * - procedure
     - what it does
   * - ``eco_clear_cells CELLS REPORTS``
     - moves each new cell with shapes on M2 or above off the held wires, and gives the nets of the cells
       that it moves new guides
   * - ``eco_route_changed NETS REPORTS START``
     - routes NETS, holds every other wire, compares the router's markers in the changed region with
       those of the database START before the ECO, and returns the figures of the route

``eco_route_changed`` fails on any new marker that it cannot mend, on an unrouted net, on an antenna
violation and on a held wire that is not word for word as before. Each routing round runs in a session of
its own (``eco/route_round.tcl``), and so does each region check (``eco/region_check.tcl``).

The procedures were developed on a stand-in edit of the final top, made by a driver outside the
repository: 4 SDFHx1 flops and 10 gates in the decode area (x 100 to 105 um, y 174 to 179 um) and in the
predicate area (x 95 to 101 um, y 131 to 135 um), each flop on a neighbour's clock leaf and scan-enable
net, and two flops in each area inserted in the scan chain after a neighbour. The edit changes 31 nets,
among them two scan-enable nets of 45 and 52 pins and two clock leaves.

Held wires as the router sees them
----------------------------------

The second attempt of the ECO stage record held the untouched nets as special nets. The router's check
does not apply corner spacing between a routed shape and a special wire. On the pending database of that
record's run 6, the corner-spacing marker between ``u_predicate/u_retire/net9221`` and
``u_predicate/u_retire/_07337_`` is reported with both as routed nets and with ``_07337_`` as
obstructions, and is gone with ``_07337_`` as a special net. The router therefore never saw the markers
that the layout check then found.

Obstructions made one for each piece of a wire, as in run 4 of that record, show the router corners and
line ends that the merged wire does not have, and the wire path iterator leaves out the router's patches.
In a window of 8 by 8 um on the final top, with 83 nets routed and 669 held as obstructions, the check
found 33 false markers against obstructions made piece by piece and none against obstructions made from
each net's merged shapes, patches included. With merged obstructions the check also finds each of the 16
two-net corner-spacing markers of that record's run 6, whichever of the two nets is held. Held nets are
therefore turned into one obstruction for each rectangle of their merged shapes, within four GCells of
the changed region. A patch lies on the layer of its path entry, which holds the layer's id. The id is
one more than the layer's number, so a look-up by number puts the patch on the cut layer above.

The router reads obstructions only when it first reads the design in a session. Later calls follow
changes of wires and placement, but not obstructions that are made or removed. An M2 obstruction over a
held wire made after a first check is not reported, and one removed after it still is. That explains run
1 of the ECO stage record. In stand-in run 4, rounds 2 to 4 in the same session routed through the
changed nets of round 1, which were held as new obstructions. Each round now routes in a session of its
own, and the routed wires are copied back into the stage's session. The copy was tried on every wire of
the final top, and all 35,039 came back word for word.

New cells on held wires
-----------------------

SDFHx1 has its D, SE and SI pins and four obstructions on M2, on five M2 tracks across most of its width.
The edit's detailed placement put all four stand-in flops under or against held M2 wires, and the check
found 11 shorts and 7 spacing and end-of-line markers there (stand-in run 1), which no route can mend. A
trial of the release 1.1 edit stopped the same way on ``u_cmd_decode/speculate_disable$_SDFFE_PN0P_``.
``eco_clear_cells`` moves such a cell to the nearest free site within 5 um and 10 rows where no held wire
shares a track with its M2 shapes closer than two widths, and where ``check_placement`` and the router's
check around the cell pass. It moved the four stand-in flops by 1.9 to 4.3 um and one flop of the release
1.1 edit by 1.7 um. The gates have pins on M1 only and stay where the detailed placement put them.

A new orientation keeps the cell's origin, not its corner, so the orientation must be set before the
location. In stand-in run 2 the other order dropped a flop by one row onto a held wire.

Markers that the router does not report
---------------------------------------

After a route without router markers, the region check still found a few new markers. Most lie on an
edge of the check's tiles, which are 7 GCells (3.99 um) wide. At x = 103.74 um two V2 vias 36 nm apart
on one M3 track of a changed net are joined by a short M3 segment that the check does not see, and it
reports metal spacing and end-of-line keep-out between the two landings (the kind of ``net276`` in the
ECO stage record). At y = 183.54 um the check reported a corner spacing between a changed and a held net
and an end-of-line spacing on the held net alone. Each new marker is given an obstruction on its layer
over its box, 20 nm larger on every side, and the changed nets that it names, or that pass within two
pitches of a marker that names only held nets, are routed again while all others are held. One or two
such rounds were enough.

::

   eco route round 1: 31 nets routed in 4.1 min, 0 router markers, 64 markers in the region, 4 new, check 0.4 min
   eco route: new marker Metal Spacing | srcs: net:u_cmd_decode/_000_ | bbox = (103.7520, 175.4330) - (103.7700, 175.4410) on Layer M3
   eco route round 2: 1 nets routed in 3.1 min, 0 router markers, 60 markers in the region, 0 new, check 0.4 min
   eco route: 31 nets routed in 2 rounds and 8.7 min, 35022 held wires unchanged, markers in the region 64 before and 60 after

Runs
----

All runs used 4 threads. Peak memory is that of the largest process, and for runs 5 and 6 that of all
processes of the run together.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - nets routed by round
     - region markers before, after, new
     - time
     - peak memory
   * - stand-in 1
     - merged obstructions, one session
     - 31
     - 64, 82, 22 (18 at the new flops)
     - 6.8 min, stopped
     - 7.7 GB in one process
   * - stand-in 2
     - flops cleared, orientation set last
     - 31
     - 64, 69, 9
     - 5.6 min, stopped
     - 5.7 GB in one process
   * - stand-in 4
     - orientation first, rounds in one session
     - 31, 2, 7, 9
     - 64, 96, 36
     - 15.9 min, stopped
     - 5.7 GB in one process
   * - stand-in 5
     - rounds in sessions of their own
     - 31, 2, 1
     - 64, 60, 0
     - 11.9 min
     - 7.0 GB, all processes
   * - stand-in 6
     - procedures as committed
     - 31, 1
     - 64, 60, 0
     - 8.7 min
     - 7.0 GB, all processes
   * - release 1.1 edit, trial 3
     - procedures as committed
     - 40
     - 158, 158, 0
     - 7.9 min
     - not measured

In stand-in run 6 the region check of the start took 0.4 minutes, round 1 4.1 minutes (2.6 of them pin
access) and its check 0.4 minutes, round 2 3.1 minutes and its check 0.4 minutes. The region, (91.77,
122.55) to (107.73, 188.10) um, took 5.7 GB to check, the router 3.1 GB by its own report, and the
stage's session 1.7 GB.

Result of stand-in run 6, with fill placed again, against the final top of release 1.0:

.. list-table::
   :header-rows: 1

   * - marker in the region
     - before
     - after
   * - end-of-line keep-out, M2 / M3
     - 21 / 23
     - 21 / 20
   * - metal spacing, M2 / M3
     - 5 / 7
     - 5 / 6
   * - end-of-line spacing, M2 / M3
     - 2 / 4
     - 2 / 4
   * - corner spacing, M3 / M6
     - 1 / 1
     - 1 / 1
   * - total
     - 64
     - 60

The four markers that went were on ``u_predicate/u_spec_table/_0526_``, which the edit routed again.
Every other signal net (35,047, of which 35,022 have wires) is word for word as in the final top, and so
are the special wires of VDD and VSS. All 39,248 cells of the start other than fill are where they were,
14 cells are new, fill went from 125,873 to 125,795 cells, and no obstruction is left. The antenna check
passes and every net is routed.

The sign-off command's routing and drc checks were run on GDS files of stand-in runs 5 and 6, streamed
as ``make cluster-gds`` does. Both passed, with a peak of 9.7 GB for all processes. From run 6:

::

   PASS  routing      6 of 6 items passed, 260 s
   PASS  drc          3 of 3 items passed, 1233 s
           note: the deck ran on 92 of the die's 460 windows; --seed draws others

Of the 92 windows, 16 meet the changed region, and two of them hold all 14 new cells. The router's
check, which still reports 60 markers that the region had before the ECO, and the sign-off routing
check, which leaves out false markers at its tiles' edges, agree that the route added nothing.

Open
----

- The deck ran on a sample of windows and covered part of the changed region only. The router's check
  covered the whole region, and the sign-off routing check the whole die.
- The markers on the edges of the check's tiles are avoided, not explained. Whether they are real was
  not decided.
- Pin access takes about 2.6 minutes of every round, since each round routes in a fresh session.
- Widening the region when a route leaves it, and a route that stops on DRT-1231, were not exercised.
  A cell with shapes on M2 that finds no clear site within 5 um stops the stage.
- The region check is one box over both areas of the edit. An edit spread over the die would need boxes
  of their own to stay within memory.
- Timing was not measured on the stand-in, which has no function.
