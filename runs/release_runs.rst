Release runs R0 to R3
=====================

Each run is one ``make signoff`` from a clean clone with an empty ``build/``, an empty HOME and
``FLOW_THREADS=6 SIGNOFF_CORES=6``, on this machine while other runs shared it. Figures that rest on the
SRAMs' typical-only Liberty or power are estimates.

Repeatability
-------------

Run R0 (commit 518f5f2) built the same flow scripts as run E1 (commit cc35a6c), apart from the global
route stage's retry after a stopped legalisation, which neither run needed. Every slice database from
the floorplan to ``final.odb`` and the top's ``6_place.odb``, ``7_cts.odb``, ``9_route.odb`` and
``final.odb`` came out byte for byte equal in the two runs. The netlists differ only in the source paths
that Yosys writes into them and the GDS files only in their time stamps. A clean build at a pinned thread
count therefore repeats, and the differences that were seen between the working build and run E1 came
from stages that had been rerun on other inputs there.

Run R0: commit 518f5f2
----------------------

Run R0 started at 23:14:57 and took 2 h 23 min. It gave SIGNOFF PASS at both levels in the run itself:

::

   SIGNOFF PASS ocu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: flat-timing failed
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS
   scan checks: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   floorplan and scan checks: 1327 passed, 0 failed

The ECO stage read setup +2.7 ps at SS, hold +10.2 ps at FF and no slew or load violation, and copied
the routed database. Since its databases equal run E1's, every figure of run E1 holds for run R0
(*End-to-end sign-off run*, *Flat timing and clock tables, run E1*), and flat timing missed the same two
slice budgets: the minimum output delay outside the slice on ``rc_count`` and ``sv_data`` down to
-9.7 ps at SS against 0 ps, and the slice clock pins at 106.3 to 107.7 ps at FF against the first
estimate's window of 99 to 105 ps.

Run R1: commit 398c07a
----------------------

Run R1 carried the slice-branch tap lead (``CLUSTER_BOUNDARY_LEAD``, 22 ps at SS), which aims the taps of
the registers that capture ``rc_count`` and ``sv_data`` one pad step ahead of the slice registers. The
commit's message also names the new FF window of the slice clock pins, but the commit held only the
removal of a stale notes file, so the window change reached the next commit instead.

At the tree stage the tap lead took 8 pads off the four taps, and their registers' mean arrival at SS moved
from 402 to 408 ps to 373 to 384 ps (placement estimates). The top then needed 4,247 hold buffers after
global route against 4,482 in run R0. Global route ended at setup +10.4 ps at SS and hold +8.5 ps at FF.

Detailed routing moved most paths by about +12 ps, but one by about -47 ps: ``u_predicate/d2_match[110]``
fell to -24.7 ps at SS. Its path runs from ``u_retire/retire_seq[0]`` in the spine down to the south
end, east to a buffer in the east outboard strip at x = 184.7 um, north along the strip through an
AND5 of the retire logic placed there, and back west to the spine at x = 102.8 um, about 400 um in all.

::

   eco before: ss setup -24.7 ps, hold 30.1 ps; ff setup 166.4 ps, hold 9.5 ps; slew violations 0
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco: 0 cells added, 1 resized or moved, 355 nets to route (351 of them beside a pin of a changed net)
   eco detailed route: 0 violations, 0 against held wires, 355 nets routed
   eco layout check: 381 markers before, 401 after, 31 new
   Error: eco.tcl, 456 the ECO added 31 DRC markers to the layout

The ECO stage repaired the path with one swap of threshold flavour (setup +15.9 ps in the repair's own
estimate), a change that needs no routing at all, since the kit's flavours have the same pin and routing
shapes. The stage took it for a resize, routed the cell's nets and 351 neighbours again, and stopped on
31 new layout markers, so the run ended there (1 h 54 min).

Flat timing on run R1's routed top (``9_route.odb`` with the routed slice, extracted by the measurement
views) showed what the tap lead does to the slice budgets. Only the setup miss above failed:

.. list-table::
   :header-rows: 1

   * - figure
     - run R0 (as run E1)
     - run R1, routed top
   * - minimum output delay outside the slice, ``rc_count`` and ``sv_data``, worst at SS
     - -9.7 ps (budget 0)
     - +18.1 ps
   * - the same at FF
     - +3.5 ps
     - +16.2 ps
   * - slice clock pins at SS (window 165 to 175 ps)
     - 170.7 to 172.4 ps
     - 168.3 to 170.5 ps
   * - slice clock pins at FF (window 103 to 109 ps)
     - 106.3 to 107.7 ps
     - 104.6 to 106.4 ps
   * - setup at SS, flat
     - +4.1 ps
     - -24.7 ps

Run R2: commit 689b082
----------------------

Run R2 was started with the top's setup margin at global route raised from 5 to 30 ps, as a second
answer to run R1's miss. It was stopped during the top's global route once the ECO stage could close
that miss, and the margin was taken back (commit 1594d1e), so that a clean build repeats run R1 up to
detailed routing. It has no results.

Run R1 continued: commit 1594d1e
--------------------------------

Run R1's clone was moved to commit 1594d1e, whose flow differs from 398c07a only in the ECO stage (a swap
of threshold flavour in place keeps its wires, *ECO stage on the routed top*), and ``make signoff`` was
run again on its build. Every stage up to ``9_route.odb`` of both levels was up to date by its digest.

::

   eco: 0 cells added, 0 resized or moved, 1 swapped in place with the same shapes, 0 nets to route
   eco layout check: 381 markers before, 381 after, 0 new
   eco after:  ss setup 15.9 ps, hold 30.1 ps; ff setup 166.4 ps, hold 9.5 ps; slew violations 0
   SIGNOFF PASS ocu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT PASS func SS / func FF / shift SS / shift FF
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS

Run R3: commit 1594d1e, the release run
---------------------------------------

Run R3 is the release run: one ``make signoff`` from a clean clone of commit 1594d1e, started at 02:09:52
while run R1 continued beside it, then ``make handoff`` on the same build.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - slice: synthesis to GDS and hand-off views
     - 02:28
   * - top: synthesis to placement
     - 02:34
   * - top: clock tree and global route with repair
     - 02:55
   * - top: detailed route
     - 03:56
   * - top: ECO stage (one swap in place), final and GDS
     - 04:04
   * - ``signoff run`` on the slice and on the top
     - 04:34
   * - own checks
     - 04:46 (2 h 36 min in all)

It repeated run R1 up to detailed routing: the slice databases are byte for byte equal, the top's
placement and clock tree too, and the router reported the same violation count in every pass. The
files of the top's global and detailed route differ in their bytes, which was not traced further, but
the ECO stage read the same timing from them, to 0.1 ps, and made the same single swap.

::

   eco before: ss setup -24.7 ps, hold 30.1 ps; ff setup 166.4 ps, hold 9.5 ps; slew violations 0
   eco: 0 cells added, 0 resized or moved, 1 swapped in place with the same shapes, 0 nets to route
   eco layout check: 381 markers before, 381 after, 0 new
   eco after:  ss setup 15.9 ps, hold 30.1 ps; ff setup 166.4 ps, hold 9.5 ps; slew violations 0
   SIGNOFF PASS ocu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT PASS func SS / func FF / shift SS / shift FF
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS
   scan checks: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   floorplan and scan checks: 1327 passed, 0 failed

The sign-off figures, the flat timing and clock reports and the cell shares of run R3 equal those of run
R1 continued, file for file.

``make handoff`` then wrote the 24 views of both levels and the manifest in 1.5 minutes::

   commit 1594d1e34217536029e179d43a8179341722952b
   working tree clean

The figures of run R3 are those of *Release 1.0* and of *Flat timing and clock tables, run R3*. Against
run R0 the slice budgets are met (minimum output delay of ``rc_count`` and ``sv_data`` at least +16.2 ps
against -9.7 ps), flat setup at SS rose from +4.1 to +15.9 ps, the skew at SS rose from 74.1 to 80.3 ps
because the slice-branch taps now run ahead of the other spine flops, and the top has 235 fewer hold
buffers (4,247).
