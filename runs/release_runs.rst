Release runs R0 to R9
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

Runs R4 to R6: release 1.1
--------------------------

Runs R4 to R6 were started as release runs of release 1.1, each one ``make signoff`` from a clean
clone with an empty ``build/`` and an empty HOME at 6 threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - R4
     - 8027f48
     - Stopped twice in release 1.0's top ECO stage when the kernel ended its layout check for lack of
       memory (20 GB), while run R6 routed beside it.
   * - R5
     - 8027f48
     - Stopped by hand after the slice's placement, once the bench change of f46b3b8 was made. Its slice
       placement equals run R4's byte for byte.
   * - R6
     - f46b3b8, continued at ed5a204
     - Stopped in release 1.0's top ECO stage on 16 new layout markers. Continued on the same build after
       the stage's route was replaced (below).

Repeatability
~~~~~~~~~~~~~

Runs R4 to R6 built the same slice, byte for byte, but not run R3's, although no input of the slice's
stages changed between 1594d1e and these commits. The slice's floorplan, power grid, scan and global
placement databases equal run R3's. In the placement stage, whose input digest is equal, the detailed
placer's mirroring step mirrored 5,784 cells against 5,781 in run R3, and every later database
differs. A clean clone of 1594d1e, built as far as the slice's placement on the same day, also mirrored
5,784 cells, so release 1.0's scripts no longer give run R3's slice on this machine. The tools on the
machine are unchanged since before run R3. The cause was not found. The statement of runs R0 and R3
that a clean build repeats holds only between runs close in time.

The top built on the new slice differs as well. Global route ended at setup -0.4 ps at SS (run R3:
+10.4 ps), detailed routing at -26.3 ps with 6 pins over the slew limit, and the top has 4,968 hold
buffers (7.49% of the cell area) against 4,247 (6.46%).

Release 1.0's top ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On that routed top the ECO stage of release 1.0 needed its repair path with new cells for the first
time in a release run: 10 buffers for the slew misses and 8 swaps of threshold flavour in place. Its
own route, one session with the held wires as obstructions and the 136 nets with wires near a changed
pin routed again, left 16 markers that the routed top did not have, all corner spacing and end-of-line
markers beside held wires, as in the attempts recorded in *ECO stage on the routed top*:

::

   eco: 10 cells added, 0 resized or moved, 8 swapped in place with the same shapes, 153 nets to route (136 of them beside a pin of a changed net)
   eco detailed route: 0 violations, 0 against held wires, 153 nets routed
   eco layout check: 431 markers before, 442 after, 16 new

Commit ed5a204 replaces that route with release 1.1's route procedure (``eco/route.tcl``): only the
nets whose pins changed are routed, in rounds each in a session of its own, and every other wire is
held word for word. The path that run R3 took, a swap in place with nothing to route, is unchanged.
Run R6's build was then continued at ed5a204. Every stage before the ECO stage was up to date by its
digest.

::

   eco: 10 cells added, 0 resized or moved, 8 swapped in place with the same shapes, 17 nets to route
   eco route round 1: 17 nets routed in 3.7 min, 0 router markers, 412 markers in the region, 0 new, check 1.4 min
   eco route: 17 nets routed in 1 rounds and 6.6 min, 35739 held wires unchanged, markers in the region 413 before and 412 after
   eco layout check: 431 markers before, 430 after, 0 new
   eco before: ss setup -26.3 ps, hold 30.4 ps; ff setup 149.2 ps, hold 11.7 ps; slew violations 6 (worst slack -21.2 ps), capacitance violations 0
   eco after:  ss setup 1.1 ps, hold 30.4 ps; ff setup 154.0 ps, hold 11.7 ps; slew violations 0 (worst slack 3.0 ps), capacitance violations 0

This changes a script of the frozen release 1.0 flow. Without it, ``make`` no longer rebuilds a release
1.0 top on this machine, since the routed top that it now builds needs the path that failed.

Run R6 continued: release 1.0 on the new routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rest of ``make signoff`` on run R6's build, at commit ed5a204, gave for release 1.0:

::

   SIGNOFF PASS ocu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT PASS func SS / func FF / shift SS / shift FF
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS
   scan checks: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   floorplan and scan checks: 1327 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - run R3
     - run R6
   * - top setup at SS / hold at FF, sign-off (ps)
     - +15.9 / +10.0
     - +1.8 / +11.7
   * - slice setup at SS / hold at FF, sign-off (ps)
     - +36.2 / +12.6
     - +40.9 / +6.3
   * - flat setup at SS / hold at FF (ps)
     - +15.9 / +10.6
     - +0.3 / +6.3
   * - smallest slice budget margin (ps)
     - 4.4
     - 0.3 (``cull_credit`` minimum output delay of u_slice0)
   * - slice clock pins at SS / FF (ps)
     - 168.3 to 170.5 / 104.6 to 106.4
     - 169.8 to 172.4 / 105.2 to 107.4
   * - skew at SS / FF, largest insertion (ps)
     - 80.3 / 49.8, 430.6
     - 72.2 / 47.4, 424.8
   * - hold buffers, slice / top
     - 4.74% / 6.46%
     - 4.76% / 7.48%
   * - SLVT, slice / top
     - 24.54% / 18.51%
     - 24.52% / 18.05%

Release 1.0 passes on this build too, with less setup margin at the top. ``signoff run --release`` gave
SIGNOFF PASS ``ocu_cluster`` (30 passed) on run R6's build and SIGNOFF PASS ``ocu_slice`` (29 passed) on
run R4's, whose slice files equal run R6's apart from the dates in the SPEF and GDS.

Run R6 continued: release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's ECO stage on that final top:

::

   eco before repair: ss setup 1.1 ps, hold -20.1 ps; ff setup 154.0 ps, hold -20.9 ps; slew violations 0, capacitance violations 0
   eco: hold buffer eco_hold_1 before u_cmd_decode/draw_speculate_disable$_DFFE_PP_/SI, hold -13.3 ps at FF
   eco after repair: ss setup 1.1 ps, hold 23.6 ps; ff setup 154.0 ps, hold 4.5 ps; slew violations 0, capacitance violations 0
   eco: 18 cells added, 0 resized, 0 moved, 0 removed, 38 nets to route
   eco route round 1: 38 nets routed in 4.6 min, 0 router markers, 239 markers in the region, 0 new, check 0.8 min
   eco route: 38 nets routed in 1 rounds and 6.4 min, 35736 held wires unchanged, markers in the region 239 before and 239 after
   eco after:  ss setup 0.9 ps, hold 23.7 ps; ff setup 154.0 ps, hold 2.6 ps; slew violations 0, capacitance violations 0
   SIGNOFF PASS ocu_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PARTIAL ocu_cluster_eco_bench_1_0 (not signed off): 2 passed; open: bench
   FLAT FAIL func SS: path cull port to E0: setup slack -0.1 ps
   FLAT PASS func FF / shift SS / shift FF
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS
   scan checks: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   floorplan and scan checks: 1327 passed, 0 failed

``make signoff`` therefore ended with exit status 2, on the flat timing of the changed top alone. The
changed top has setup +0.9 ps at SS and hold +2.6 ps at FF in sign-off, and the patched bench, with
``held_query_commands``, passed on the RTL and in gatesim (24 of 24). ``signoff run --release`` on the
changed top gave ``SIGNOFF PASS ocu_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults``.

The flat miss is on ``cc_req_valid`` to ``u_cull_fanout/cull_valid``, a release 1.0 path of six hold
buffers and an AND3 that had +1.0 ps flat on the release 1.0 top of this build. The ECO gives the release
1.0 net ``net2547`` (about twenty loads in ``u_fe_out``) one more load, so the stage routes the whole net
again, and its new route runs on the M5 track beside ``u_cull_fanout/net7400`` of that path for 2.9 um.
The added coupling slows ``hold7400`` and ``hold4486`` by 1.1 ps. The stage judges the top alone, with the
slices as views, where the path keeps +0.9 ps, so it does not see the miss. It stands in
``signoff/pending`` as ``eco_flat_timing``. A cure has to keep the new route off the neighbours of
near-critical release 1.0 nets, or route only the new branch of a net that gains a load, and the stage
should then judge flat timing as well.

``make eco-handoff`` on the same build wrote the 24 views and the manifest::

   build/handoff/manifest.txt: 24 files, commit ed5a204dbb7b, working tree clean

Run R6 is not a release run of release 1.1: it started from a clean clone of f46b3b8 and was continued
at ed5a204 on the same build, and its flat timing of the changed top misses by 0.1 ps.

Run R7: commit 351a308, the release run of release 1.1
-------------------------------------------------------

Run R7 is one ``make signoff`` from a clean clone of commit 351a308, whose only change against run R6's
flow is the guards of release 1.1's ECO route (*Release 1.1 ECO on the final top*, trial G1). It started
at 20:05:02 and ended at 23:07:42 (3 h 3 min) with exit status 0. ``signoff run --release`` of the
slice and of the release 1.0 top ran beside it, each once its level's final databases were written.

Release 1.0 came out as in run R6: every ``.odb`` of both levels from the floorplan to ``final.odb``, and
both ``final.def`` files, are byte for byte run R6's, except the two ``8_global_route.odb`` files, which
differ in bytes as between runs R1 and R3; the SPEF files differ only in their date line. The top's ECO stage took the path with new cells again (10 buffers, 8 swaps, 17 nets,
431 markers before and 430 after) and gave the figures of run R6's release 1.0 table above.

::

   SIGNOFF PASS ocu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT PASS func SS / func FF / shift SS / shift FF
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS
   scan checks: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   floorplan and scan checks: 1327 passed, 0 failed

Release 1.1's ECO stage on that top:

::

   eco before repair: ss setup 1.1 ps, hold -20.1 ps; ff setup 154.0 ps, hold -20.9 ps; slew violations 0, capacitance violations 0
   eco after repair: ss setup 1.1 ps, hold 23.6 ps; ff setup 154.0 ps, hold 4.5 ps; slew violations 0, capacitance violations 0
   eco: 172 nets on setup paths under 20 ps at SS are guarded in the route
   eco: 18 cells added, 0 resized, 0 moved, 0 removed, 38 nets to route
   eco route round 1: 255 guards around the held wires of 172 nets
   eco route round 1: 38 nets routed in 4.5 min, 0 router markers, 239 markers in the region, 0 new, check 0.8 min
   eco route: 38 nets routed in 1 rounds and 6.4 min, 35736 held wires unchanged, markers in the region 239 before and 239 after
   eco after:  ss setup 1.8 ps, hold 23.7 ps; ff setup 154.0 ps, hold 2.6 ps; slew violations 0, capacitance violations 0
   SIGNOFF PASS ocu_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PARTIAL ocu_cluster_eco_bench_1_0 (not signed off): 2 passed; open: bench
   FLAT PASS func SS / func FF / shift SS / shift FF
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS
   scan checks: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   floorplan and scan checks: 1327 passed, 0 failed

The changed top's ``final.odb`` equals trial G1's byte for byte. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run R7, changed top
   * - setup at SS / hold at FF, sign-off (ps)
     - +1.9 / +2.6 (worst hold: the new scan link ``answer_count[80]`` to ``draw_speculate_disable``)
   * - flat setup at SS / hold at FF (ps)
     - +0.9 (``cc_req_data[11]`` to ``u_cull_fanout/cull_data[11]``) / +2.3
   * - ``cc_req_valid`` to ``u_cull_fanout/cull_valid``, flat at SS (ps)
     - +1.0 (-0.1 in run R6)
   * - smallest slice budget margin (ps)
     - 0.2 (``cull_credit`` minimum output delay of u_slice0)
   * - worst crossing hold (ps)
     - +25.3
   * - slice clock pins at SS / FF (ps)
     - 169.8 to 172.4 / 105.2 to 107.4
   * - skew at SS / FF, largest insertion (ps)
     - 72.2 / 47.4, 424.8
   * - hold buffers / SLVT, top
     - 7.48% / 18.04%
   * - cell area, top (um2)
     - 4,842.7

``make eco-handoff`` on the same build wrote the 24 views with the changed top::

   build/handoff/manifest.txt: 24 files, commit 351a3085765a, working tree clean

``signoff run --release`` on run R7's build, each in a folder of its own:

::

   SIGNOFF PASS ocu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ocu_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

In release mode the mutant check of the changed top counts the patched bench alone; its survivors are
7, 29 and 94, those of release 1.0. Release 1.1 is signed off by run R7: SIGNOFF PASS for the slice, the
release 1.0 top and the changed top, in normal and in release mode, with every own check passing on both
tops. The seven runs of the release 1.0 bench on the patched RTL stay in ``signoff/pending`` (E6).

``signoff run --record`` on the changed top of run R7 (SIGNOFF PASS ``ocu_cluster_eco``, 30 passed, record
not applicable) renewed its rows in ``runs/signoff.csv``, which held trial 5's figures on run R3's top:
setup 1.871 ps, hold 2.552 ps, cell area 4,842.7 um2, wire length 251,474 um, power 180.844 mW.

Trial T8 and run R8: result order, late sample beats and the constraint repairs
-------------------------------------------------------------------------------

The repairs change both levels: the spine's retire and ``fe_`` output and the depth-result ports, the
slice's ``ocu_dr_in`` and ``ocu_sample_count``, both shift SDCs (``scan_en`` free at the level's shift
budget) and all four SDCs (the SRAMs' 10% guard on their setup and hold checks too). Release 1.1's
``speculate_disable`` is part of the RTL from commit bff9d4b on, so the layout is built anew at both
levels and the ECO of release 1.1 no longer runs (it stays in ``eco/``, for commit 7208292).

Trial T8 is one ``make signoff`` from a clean clone of commit 5a267b7: release 1.1's RTL with the new
constraints. It shows what the constraints alone do. The slice came out as in run R3 (setup +36.2 ps at
SS, hold +12.3 ps at FF in the flow), the top's ECO stage added 2 cells and routed 3 nets with no new
marker (setup -27.7 ps after detailed routing, +21.4 ps after the stage), and every timing, constraint
and clock check of ``signoff run`` passed at both levels in both modes. The shift mode now times the
flops behind the clock gates and ``scan_en``: the top's timed endpoints rose from 24,968 to 30,822, and
the exceptions from 2 to 1 (the case analysis on ``scan_en`` is gone). Only ``record`` failed, on those
figures. The stitching stage's check was run by hand on trial T8's placed top with the old shift SDC
(``scan_en`` held at 1), and failed as it must::

   SCAN FAIL unconstrained endpoint u_reset_pipe/spine_reset_n$_DFF_P_/SI
   Error: scan_stitch.tcl, 235 1024 scan failures in the shift mode of ocu_cluster

With the new shift SDC the same stage passes on the same database.

Trial T8's own checks missed the slice clock windows too: u_slice1 and u_slice3 at 175.4 to 175.5 ps at
SS (window 165 to 175) and 109.5 to 109.7 ps at FF (window 103 to 109), and the minimum output delay of
``rc_count[39]`` of u_slice2 at -2.4 ps (budget 0). The clock pin misses therefore come with the new
constraints on release 1.1's RTL already, not with the repaired RTL, and the top's tree aim
(``SLICE_LATENCY_SS``) needs to be derived again for them.

Run R8 is one ``make signoff`` from a clean clone of commit 23a3ada, the repaired RTL, with an empty
``build/``, an empty HOME and ``FLOW_THREADS=6 SIGNOFF_CORES=6``, started at 08:39. Its flow:

.. list-table::
   :header-rows: 1

   * - stage
     - ocu_slice
     - ocu_cluster
   * - synthesis (cells)
     - 14,085 (release 1.0: 13,986)
     - 27,425
   * - clock tree, setup at SS / hold at FF (ps)
     - 
     - +11.0 / +9.5 (3,075 hold buffers)
   * - global route
     - 
     - +3.9 / +12.3
   * - detailed route
     - +21.9 / +8.7, 0 violations
     - +15.0 / +9.0, 0 violations
   * - ECO stage
     - 
     - 1 buffer for two pins 0.4 ps over the slew limit, 2 nets routed, markers 413 before and after

``signoff run`` in the run:

::

   SIGNOFF FAIL ocu_slice (not signed off): 26 passed; failed: rtl, goals, record
   SIGNOFF FAIL ocu_cluster (not signed off): 27 passed; failed: levels, goals, record

- ``goals``: the slice's outline is 8,247.8 um2 against at most 8,176, and the top's 43,935 against at
  most 43,600. The slice's synthesis has 99 cells more than release 1.0's, and the floorplan sizes the
  outline at 52% starting utilization, so the outline grew by 0.9% and the top's with it.
- ``rtl`` (slice): "415 of 1597 registers' next states differ from the RTL", with 258 RTL and 303 netlist
  registers without a partner, all in arrays (``u_summary_update.entry_data`` and ``entry_tile``,
  ``u_cull_in.fifo``, the lanes' ``bound``, ``u_bank_xbar.bank_write_data``). The same check proved all
  50 outputs and all 444 macro inputs equal to the RTL, and gatesim passed on the final netlist from
  four starts. Trial T8's slice, with release 1.0's slice RTL and the same register names in its final
  netlist, passed the check. The cause was not found.
- ``levels``: the slice's run did not pass.
- ``record``: the new figures (timed endpoints, exceptions, slack, wire length).

Every other check passed at both levels: timing in both modes at SS, TT and FF (slice setup +21.9 ps,
hold +8.7 ps; top setup +15.0 ps, hold +8.9 ps), clocks, constrained, sdc, exceptions, crossings,
electrical, routing, placement, macros, grid, ir (slice 0.474%, top 1.496%), drc, lvs, equiv, gatesim,
bench, coverage (100% of lines and branches) and mutants (slice 90.0% and 85.0% of control mutants, top
96.7% and 95.0%, by the design's own bench).

The project's own checks:

::

   FLAT FAIL func SS: setup slack -4.3 ps in mode func at SS
   FLAT FAIL func SS: crossing u_slice2 scan spine to slice: setup slack -4.3 ps
   FLAT FAIL func FF: u_slice1/clk: clock latency 109.1 ps, budget 106.0 ps within 6.0
   FLAT FAIL func FF: u_slice3/clk: clock latency 109.1 ps, budget 106.0 ps within 6.0
   FLAT PASS shift SS
   FLAT FAIL shift FF: u_slice1/clk: clock latency 109.1 ps, budget 106.0 ps within 6.0
   CLOCK PASS func SS / func FF / shift SS / shift FF
   TABLES FAIL: build/measure/flat_timing.txt: no func budget line for scan_en in max
   SHARES PASS
   RESET PASS

- The func setup miss is the path from the port ``scan_in[14]`` through the port buffer ``input577``,
  which drives 35.9 fF with a 241.5 ps slew to u_slice2's pin, and three hold buffers in the slice to
  the first flop of a chain (``u_slice2/u_cull_in/fifo[1][71]``, pin SI). The path is idle in the
  functional mode, where ``scan_en`` is low, and has the 10 ns period in the shift mode, where it passes.
  The flat check times it against the functional SDC's 500 ps port budget.
- The slice clock pins of u_slice1 and u_slice3 arrive at 109.1 ps at FF, 0.1 ps after the window of 103
  to 109 ps (*Design plan*, section Slice budgets).
- The tables stopped because ``scan_en`` has budget lines in the shift mode now and none in the
  functional mode, where it is constant. Flat timing now writes a budget line for such a port, and the
  tables mark it constant (commit 5484653).

``signoff run --record`` for each level on a copy of run R8's flow folder, in a clean clone of commit
5484653 (the bench with its final parts, and ``signoff/pending`` with the rows of the misses), renewed
``runs/signoff.csv``:

::

   SIGNOFF OPEN ocu_slice (not signed off): 26 passed; open: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ocu_cluster (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The other own checks of run R8 passed: the clock report (skew 97.3 ps at SS and 61.3 ps at FF, largest
insertion 450.2 ps at a gated visibility flop, which the shift mode now clocks), the cell shares (hold
buffers 4.98% and 6.21%, SLVT 24.76% and 23.00%), the reset simulation, the scan shift simulation
through all 20 chains, and the floorplan and scan check (1,327 items, slice utilization 51.82% at the
floorplan, channels 10.044 um). Flat timing and the tables, run again at commit 5484653 on run R8's
databases, give the same two misses and the tables of *Flat timing and clock tables, run R8*. Run R8 is
not a release: no hand-off was written from it.

Run R9: held outline, register names, the H root, scan inputs and clock gates
------------------------------------------------------------------------------

Run R9 answers run R8's misses with five flow changes and no change of RTL or constraints:

- The slice outline is held at its size from RTL freeze, 76.464 x 106.920 um (the outline goal), and
  the repaired RTL fills it to 52.2% at the floorplan.
- The slice's register arrays are mapped one register a word before synthesis (``memory_collect`` and
  ``memory_map`` in the canonicalize step). Left to synthesis, the arrays written in parallel came out
  as wide words (``u_cull_in.fifo[0]`` and ``fifo[1]`` of 164 bits for eight words of 41), which the
  ``rtl`` check could not pair in run R8. The slice now synthesizes to 14,048 cells (4,713.5 um2,
  against 14,090 and 4,735.8 um2).
- The H's root is a BUFx12f, which took 4.7 ps at SS and 2.6 ps at FF off the slice clock pins when
  swapped into run R8's routed top.
- A top port that feeds a slice pin 40 um away or more gets a BUFx4f port buffer and a BUFx4f repeater
  beside the pin (eight scan inputs of slices 0 and 2).
- A clock gate whose flops lie more than 40 um apart gets a copy for each further group (below).

The slice was built from a clean clone of commit a80a5b1 with ``FLOW_THREADS=8``, an empty ``build/``
and an empty HOME (``make slice-handoff``, 13:11 to 13:38), and signed off there while the top was
built. The first pass of the top at a80a5b1 showed at the tree stage that the placer had spread the 32
visibility flops of several clock gates over the spine, both column gaps and the east strip, one group
from x = 54 to 188 um::

   flop clock at ss: 5810 pins, mean 396.7 ps, 357.2 to 486.7 ps, spread 129.5 ps
   largest clock-pin slew 70.1 ps

Group 18 was clocked at up to 487 ps, 75 ps after every other spine flop, which would have broken the
100 ps of skew across both levels. The pass was stopped in global routing. Commit 08e3af2 gives such a
gate a copy beside each further group of its flops and legalizes the gates before the tree. A first
version left the copies unlegalized, and two of them stood on one point, where the tree builder left a
gate's clock pin unconnected and six flops unclocked. The clone was moved to 08e3af2 and the top was
built again from the tree stage (14:19 to 16:32):

.. list-table::
   :header-rows: 1

   * - stage
     - ocu_slice
     - ocu_cluster
   * - synthesis (cells)
     - 14,048
     - 27,429
   * - clock tree, setup at SS / hold at FF (ps)
     - +26.0 / +9.5
     - +21.0 / +9.3 (2,265 hold buffers, 91 gate copies, spine flops 357.4 to 412.2 ps)
   * - global route
     - +10.1 / +13.6
     - +12.4 / +7.5
   * - detailed route
     - +34.5 / +10.3, 0 violations
     - +24.2 / +6.6, 0 violations
   * - ECO stage
     -
     - nothing to repair

``signoff run`` of the slice at a80a5b1 failed only where ``signoff/pending`` still held the rows of
run R8 (rtl and goals, "nothing fails under the pending row") and on ``record`` (wire length
100,420 um against 103,020 recorded). With those rows removed, ``signoff run --record`` on run R9's build
gave SIGNOFF PASS at both levels, the slice at commit e6d3ff7 and the top at commit 7ab74c5, which
differ only in ``signoff/pending``, both with the bench's ``readout_stream`` part::

   SIGNOFF PASS ocu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ocu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slice: setup +34.5 ps, hold +9.1 ps, die 8,175.5 um2, IR drop 0.463% (VDD), power 41.94 mW at TT
(estimates at the SRAMs). Mutants 93.3% and 95.0% (survivors 3, 8 and 100, *Mutants and their
survivors*). Top: setup +26.6 ps, hold +7.6 ps, die 43,596.7 um2 (goal 43,600), IR drop 1.522% (VDD),
power 181.21 mW at TT (estimates at the SRAMs), 31,135 timed endpoints, mutants 96.7% and 95.0%
(survivors 7 and 94). The records renewed ``runs/signoff.csv``. ``signoff run --release`` on the same
build at commit ae5d135 then gave SIGNOFF PASS for both levels, with ``record`` passed (29 and 30
passed).

The project's own checks on run R9's databases:

::

   FLAT PASS func SS
   FLAT FAIL func FF: u_slice0/clk: clock latency 109.1 ps, budget 106.0 ps within 6.0
   FLAT FAIL func FF: u_slice1/clk: clock latency 110.2 ps, budget 106.0 ps within 6.0
   FLAT FAIL func FF: u_slice3/clk: clock latency 109.9 ps, budget 106.0 ps within 6.0
   FLAT PASS shift SS
   FLAT FAIL shift FF: (the same three clock pins)
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS

Flat timing met every path: setup +25.2 ps at SS and hold +7.7 ps at FF. The scan input path that
missed by 4.3 ps in run R8 has 80.4 ps of setup (u_slice2), and the smallest port budget margin is
3.9 ps (``dr_ready`` of u_slice2, maximum output delay). The slice clock pins arrive at 173.5 to
174.9 ps at SS, inside the window of 165 to 175 ps, and at 109.0 to 110.2 ps at FF, three of them up to
1.2 ps after the window of 103 to 109 ps. The BUFx12f root took 4.4 ps off the root's output at the
tree stage, where the pins stood at 164.0 to 164.3 ps at SS (run R8: 170.3 to 170.5 ps), but the routed
H came out slower than run R8's: from the tree stage's estimate to flat timing the pins gained 9.9 ps,
against 3.1 ps in run R8. The H's delay therefore depends on its routing by more than the window's
margin, and its routing is not held from run to run.

The clock report gives 79.1 ps of skew across both levels at SS (run R8: 97.3 ps) and 54.2 ps at FF,
and the largest insertion is 433.5 ps at SS. Cell shares: hold buffers 4.76% of the slice's cell area and
5.67% of the top's, SLVT 24.06% and 23.14% of the cells. The reset simulation, the scan shift
simulation through all 20 chains and the floorplan and scan check (1,327 items, slice utilization 52.19%
at the floorplan) passed. The tables are in *Flat timing and clock tables, run R9*. No hand-off was
written from run R9, and it is not a release.
