ECO stage on the routed top
===========================

The top's ECO stage (``make cluster-eco``) was run on the routed database of run T4, with the sign-off
command's SS and FF extraction of that top as its parasitics and the slice views that the top was built
on. The stage ran with 3 threads, beside other jobs on the machine. It did not pass: the layout check
found markers that the routed database did not have, so no ECO database was written and
``cluster-final`` cannot run on its output yet.

Repair
------

The parasitics showed 36 pins over the 320 ps slew limit at SS and none at FF, no load violation, and
hold slack above the 4 ps margin at both corners, so only slew and load were repaired. The figures
below were read from the sign-off extraction (the routed SPEF gives the same ones).

::

   eco before: ss setup 11.7 ps, hold 30.1 ps; ff setup 160.4 ps, hold 9.9 ps; slew violations 36
   (worst slack -45.9 ps), capacitance violations 0
   [INFO RSZ-0034] Found 43 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 21 buffers in 38 nets.
   eco: 21 cells added, 5 resized or moved, 1609 nets to route (1558 of them beside a pin of a changed net)

With the new nets on placement estimates and every other net on the SPEF, 6 slew violations were still
shown after the repair (worst ``u_predicate/u_retire/_13531_/A2`` at 346.7 ps). The repair's own wire
model had judged those nets to be within the limit.

Routing
-------

In a fresh session the detailed router routes every net of a routed database again, which costs about
as much as the first route. Removing the guides of the untouched nets did not help: a trial that kept
guides on 4 nets was 70% into its first pass after 14 minutes, with 779 violations. The stage
therefore turns every held wire into obstructions, detaches it and removes its guides, routes the
changed nets, and restores the wires and guides afterwards. The same trial with obstructions routed the
4 nets in 8.5 minutes, pin access included, and the router's layout check found exactly the markers of
the routed database.

.. list-table::
   :header-rows: 1

   * - run
     - nets routed
     - router passes and markers
     - result
   * - 1
     - 605
     - 402, 69, 17, 2, 2, 0
     - 10,021 new markers. The layout check had run in the same session before the route, and the router
       then routed on the design that it had read for that check. Both checks now run in a session of
       their own.
   * - 2
     - 259 (pins of changed cells, 0.2 um)
     - 1,442, 67, 19, then 11 in every later pass
     - stopped by hand
   * - 3
     - 2,585 (pins of changed nets, 0.3 um, M1 to M3)
     - 7,149, 561, 269, 33, 29, 29, 18, 18
     - stopped by hand
   * - 4
     - 1,609 (pins of changed nets, 0.2 um, M1 to M2)
     - 4,637, 385, 191, 20, 20, 12, 12, 12, 12
     - 127 new markers in the layout check, stage failed

The markers that stay with the router lie against obstructions: end-of-line keep-out and spacing where
a held wire is cut into separate rectangles (run 4: 9 end-of-line keep-out, 1 end-of-line spacing and
2 metal spacing). The router's layout check on the real wires after run 4:

::

   eco detailed route: 0 violations, 12 against held wires, 1609 nets routed
   eco layout check: 434 markers before, 538 after, 127 new

Of the 127 new markers, 75 name two nets (44 corner spacing, 31 end-of-line keep-out, end-of-line
spacing and metal spacing, on M2 to M5) and 52 name one net. The router counted none of them. The check
also reports 406 one-net and 28 two-net markers on the untouched routed top, which the router counts
as clean and whose GDS passed the sign-off DRC decks, so some of the new markers may be of that kind.
The stage cannot tell them apart, and fails on all of them.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - routed top (run T4)
     - after the ECO
   * - setup at SS / FF (ps)
     - +11.7 / +160.4
     - not measured (stage failed)
   * - hold at SS / FF (ps)
     - +30.1 / +9.9
     - not measured
   * - pins over the slew limit at SS
     - 36, worst 365.9 ps
     - not measured
   * - router markers
     - 0
     - 0, and 12 against held wires
   * - layout check markers
     - 434
     - 538 (127 new)
   * - antenna violations
     - 0
     - not reached
   * - wall time
     - about 45 minutes for the first route at 6 threads
     - 30 minutes at 3 threads (20 minutes of detailed routing, 4.6 minutes of layout checks), peak
       memory 24.9 GB

Open
----

- The new two-net markers must be explained or removed: either the routed nets break corner and
  end-of-line spacing to held wires that the router only saw as obstructions, or the check reports
  them as it does on the routed top. The sign-off DRC decks on a GDS of the ECO layout would decide.
  Candidate cures are held wires as special wires of their own nets in a scratch session read from the
  DEF, with the routed nets spliced back, or a second round that releases the held nets named in the
  new markers.
- Setup and hold after the ECO, and the remaining slew violations, were not measured, since the stage
  stopped before extraction.
- The path for DRT-1231 (release the net and route again) and the path with nothing to repair were not
  exercised on this database.
- The sign-off command was not run on any ECO output.

Swap in place on run R1's routed top
====================================

Run R1's routed top (commit 398c07a, *Release runs R0 to R9*) missed setup by 24.7 ps at SS on one
path, and the stage met a repair for the first time in a ``make signoff``. The repair swapped one cell
to a faster threshold flavour. The stage took that for a resize, routed the cell's 4 nets and 351
neighbours again, and stopped on 31 new layout markers (40 corner spacing, 268 end-of-line keep-out, 66
metal spacing and 27 other markers in the check after the route, against 381 before).

The kit's flavours of a cell have the same pin, outline and routing obstruction shapes, and differ only
in their implant layers, so a swap in place needs no routing. The stage now compares the shapes of the
old and new master on routing and cut layers and treats a swap at the same place and orientation as an
unchanged cell. A first trial then found 4 nets without wires, although none of them had changed: the
repair's trial moves, which it takes back, and the incremental global route had dropped them. Every
wire is now set aside before the repair and returned to its net afterwards unless the net changed.

::

   eco before: ss setup -24.7 ps, hold 30.1 ps; ff setup 166.4 ps, hold 9.5 ps; slew violations 0
   eco: 0 cells added, 0 resized or moved, 1 swapped in place with the same shapes, 0 nets to route
   eco: no net to route
   eco layout check: 381 markers before, 381 after, 0 new
   eco after:  ss setup 15.9 ps, hold 30.1 ps; ff setup 166.4 ps, hold 9.5 ps; slew violations 0

The stage took 5.9 minutes at 4 threads on that database, beside two other runs. The repair path with
new or resized cells, and so with a route, still stops on new layout markers as above; a cure is not
found yet (see the second attempt below).

Second attempt on run T4: held wires as special wires
=====================================================

This attempt was run on the routed top of run T4 at the same time as the swap in place above, on a
copy of the stage from before that change. Its routing scripts were not adopted, because the stage
still failed with them, and they are not in the repository, so its figures cannot be rebuilt from it.
The repair is unchanged and gives the same 21 buffers and 5 resized cells on the same input (run T4,
sign-off SS and FF extraction, slice views of the earlier attempt). The routing step was rebuilt. The
ECO session destroys the wires of the changed nets, writes a DEF of the patched design and the
changed nets' guides, and starts a routing session. That session reads the
DEF, turns every other routed net into a special net whose shapes are special wires, restores the
guides of the changed nets, routes them and writes a DEF. The ECO session reads the routed nets from
that DEF's NETS section and encodes their wires into its own database, so
every held wire keeps its original encoding. A held net that the router names in a marker, or whose
pin gets DRT-1231, is released and routed with the changed nets in the next round (four rounds at
most). Held nets are no longer released up front by distance to a changed pin.

Cause of the new markers of run 4
---------------------------------

The obstructions of run 4 were built with the wire path iterator, which skips the router's patches
(RECT entries of a routed wire). The routed top holds 50,823 patches, so the router of run 4 never
saw them. Of the 75 new two-net markers of run 4, 68 lie within 40 nm of a patch of one of their two
nets. The routing session now adds each held net's patches from the DEF.

Two further causes were found in these runs:

- The router does not keep corner spacing to held shapes. Its route is clean, while the layout check
  reports corner spacing between a routed net and a held net. In the case examined, the corner of a
  new patch lies 18 nm across and 3 nm below the corner of a held via landing, against 20 nm. Every
  net that is routed again can therefore add such markers, which is why neighbours are no longer
  released up front.
- The one-net markers are of the kind that the routed top already has 406 times. On net ``net276``
  the check reports an 8 nm gap on M2 between the landings of a VIA12 and a VIA23 that a 36 nm M2
  wire joins. Deleting that wire leaves the marker unchanged, and a check box of 1.5 by 2 um around it
  reports nothing, so the checker does not see the joining wire there. A rerouted net can produce
  new markers of this kind.

Layout check memory
-------------------

The stage's layout check (the router's check on the whole die, in a session of its own) does not fit
in 20 GB on this top. Alone on the routed top it was stopped at 19.6 GB after 1 minute 51 seconds
at 3 threads, still rising by about 1.3 GB every 5 seconds, and at 15.1 GB after 4.5 minutes at 1
thread. The router of run 4 reached 24.3 GB, so either could have set that run's peak of 24.9 GB.
The stage could therefore not be run as a whole in the 20 GB that were free beside the sign-off runs.

The runs below used a copy of ``flow/eco.tcl`` that skips both layout checks and stops after writing
the pending database. Everything else ran as in the attempt. The layout was then checked with the same
command on four quadrants of the die (boxes on the GCell grid at x = 95.76 um and y = 114.0 um), each
in a session of its own, on the routed top and on the ECO layout, and the markers were compared box
by box as the stage compares them. A quadrant needs 10.1 to 10.5 GB and about 50 seconds at 3
threads. The quadrants show 320 of the 434 markers of the full check on the routed top and none that
it lacks, so this comparison covers part of the layout only and does not replace the stage's check.
Timing was measured in a separate session with the stage's own extraction and figures. On the
untouched routed top that session gives exactly the stage's figures before repair.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - nets routed
     - router passes and markers
     - new markers in the quadrants
   * - 5, neighbours released up front (0.2 um, M1 to M2)
     - 1,609, then 1,611
     - round 1: 2,728, 313, 156, 16, 13, 13, 8, ..., 8 at pass 20, naming 2 held nets. Round 2:
       2,822, 355, 139, 2, 1, 1, 0
     - 268 (247 corner spacing between a routed and a held net on M2 and M3, 21 on one routed net),
       31 gone
   * - 6, the attempt as it stood
     - 51 (the changed nets only)
     - 153, 11, 5, 0
     - 20 (16 corner spacing between a routed and a held net on M2 and M3, 4 on ``net3230``, the
       one-net kind above), none gone
   * - 7, as 6 with the 14 held nets named in run 6's new markers released
     - 65
     - 225, 24, 10, 0
     - 21 (17 corner spacing, now mostly against held neighbours of the released nets, and the same
       4 on ``net3230``), none gone

Run 6, from the log of the copy (whose first line still carried the old neighbour count):

::

   eco: 21 cells added, 5 resized or moved, 51 nets to route (0 of them beside a pin of a changed net)
   eco route: 51 nets to route, 34667 held as special wires
   eco detailed route: 0 violations, 51 nets routed
   [INFO ANT-0002] Found 0 net violations.

Result
------

Figures after extraction of the ECO layout, with the stage's own extraction and figures:

.. list-table::
   :header-rows: 1

   * - figure
     - routed top (run T4)
     - run 5
     - run 6
   * - setup at SS / FF (ps)
     - +11.7 / +160.4
     - +7.9 / +158.9
     - +9.4 / +158.8
   * - hold at SS / FF (ps)
     - +30.1 / +9.9
     - +25.0 / +4.4
     - +29.1 / +7.1
   * - pins over the slew limit at SS, worst slack (ps)
     - 36, -45.9
     - 8, -41.3
     - 6, -31.2
   * - flop clock spread at SS (ps)
     - 36.0
     - 51.4
     - 43.7
   * - router markers
     - 0
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
     - 0
   * - wall time, 3 threads, without the layout checks
     -
     - 48 minutes (routing 23 and 16 minutes, pin access 3.3 minutes a round)
     - 11.3 minutes (routing 8.5 minutes, pin access 0.6 minutes)
   * - peak memory, all processes of the run
     -
     - 13.1 GB (routing session 10.7 GB)
     - 10.7 GB (routing session 8.4 GB)

Run 7 tried one round of releasing the held nets that the layout check names (the second cure of the
first attempt), with the quadrant markers of run 6 standing in for the stage's check. The count did
not fall, because each released net met new held neighbours, and its timing (+9.2 / +158.7 ps setup,
+29.0 / +7.0 ps hold, 6 pins over the slew limit) was that of run 6 within 0.2 ps.

Run 6 would still fail the stage twice. The quadrants show 20 new markers, and every slack is lower
than on the routed top, which the stage's timing comparison rejects. No ``9_eco.odb`` was written.
Run 5 also routed 73 clock nets as neighbours, which moved the flop clock spread at SS from 36.0 to
51.4 ps. Run 6 routed no clock net, yet the spread rose to 43.7 ps, which was not traced. The repair
left six pins over the slew limit (worst ``u_predicate/u_retire/_13531_/A2`` at 351.2 ps).

Open
----

- The router keeps no corner spacing to held wires, so the layout check will find new corner
  markers beside any rerouted net. Releasing the held nets that the check names did not converge in
  one round (run 7). A cure must make the router treat the held shapes near the changed nets as
  routed shapes of their nets.
- The stage's layout check needs more than 20 GB on this top, so neither check was run in the stage.
  The quadrant comparison misses 114 of the 434 markers of the full check on the routed top.
- The slew repair leaves six pins over the limit and lowers every slack by 1 to 3 ps.
- The path with nothing to repair, the DRT-1231 release, and the stage of this attempt as a whole
  (with both layout checks) were not run. The sign-off command was not run on its output.
- The sign-off folder's SS and FF extractions are one file (a single extraction corner), so the
  stage repairs both corners on the same parasitics.

Route replaced
--------------

Release run R6 met the repair path with new cells on a clean build (10 buffers for six slew misses and
8 swaps in place), and the stage's route left 16 new markers of the same kinds. Commit ed5a204 routes
the changed nets with release 1.1's route procedure (*ECO route on the routed top*): only the nets whose
pins changed are routed, in rounds in sessions of their own, with every other wire held word for word.
On run R6's build the stage then routed 17 nets in one round with no new marker, and its layout check
of the whole top found 431 markers before and 430 after (*Release runs R0 to R9*). The DRT-1231 release
of the old route is gone, and the procedure stops on such a failure instead.

