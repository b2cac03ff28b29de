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
