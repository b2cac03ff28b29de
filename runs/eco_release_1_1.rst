Release 1.1 ECO on the final top
================================

The ECO stage of release 1.1 (``make eco-top``, *Design plan*, section Release 1.1) was run on a copy of
release run R3's build, which holds release 1.0's final top (commit 1594d1e), and the sign-off
configuration ``ocu_cluster_eco`` and the project's own checks were run on its output. These are trials
on the working build, at 4 threads beside other jobs. The release run of 1.1 is run R7, a clean clone of
351a308 (section Run R7 below, and *Release runs R0 to R9*).

The edit
--------

The patched RTL was synthesized with the top's own settings (``make eco-synth``): 27,234 cells, against
27,451 for release 1.0. Why the patched netlist is 217 cells smaller was not traced. The netlist
edit adds the four registers and 13 gates of *Design plan*, section Release 1.1, to the final top. The
first edit linked a new register into a chain through the input of a scan buffer whose output also drove
functional logic, and the sign-off equivalence check found it:

::

   FAIL  equiv        5 of 6 items passed, 39 s
           fail registers: 1 of 5802 registers' next states differ from the synthesised netlist: u_predicate.u_retire.slice_count[80]

A new register now follows only a flop whose QN feeds the next scan input directly. The edited netlist
then passed equivalence, and it has passed in every sign-off run since.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - first full stage
     - stopped before routing: ``u_cmd_decode/speculate_write has no global route guides``. The
       incremental global route started after the edit, so the nets that the edit built were not given
       guides. It now starts before the edit.
   * - 2
     - guides
     - stopped after routing round 1 with 31 new markers in the changed region, one of them a short
       between the new ``speculate_disable`` flop's M2 pin shapes and a held wire over its site. No route
       can mend that.
   * - 3
     - new cells with M2 shapes moved clear of held wires before the route (*ECO route on the routed
       top*)
     - passed. 19 cells added, 40 nets routed in one round, 158 router markers in the changed region
       before and after, 35,018 held wires unchanged. Hold at FF +2.0 ps, and +1.8 ps flat, on the
       scan link from ``u_cull_merge/slice2_verdict[0]`` (on slice 2's branch tap, about 52 ps earlier
       than the spine leaf) into ``wait_speculate_disable``. Hold repair had stopped at +2.8 ps with
       RSZ-0064, short of its 4 ps margin.
   * - 4
     - scan neighbour chosen on the same tap of the H
     - stopped by hand: hold +0.1 ps at FF after repair and 3 slew violations, because the last
       register was left a neighbour on another tap. Reverted.
   * - 5
     - a buffer before each load pin still under the hold margin after repair
     - passed, as below.

Trial 5
-------

::

   eco: u_cmd_decode/speculate_disable$_SDFFE_PN0P_ joins chain 2 after u_cmd_decode/config_write_valid$_SDFF_PN0_ (the same clock leaf)
   eco: u_cmd_decode/wait_speculate_disable$_DFF_P_ joins chain 1 after u_cull_merge/slice2_verdict\[0\]$_DFF_P_ (another clock leaf)
   eco: u_cmd_decode/draw_speculate_disable$_DFFE_PP_ joins chain 3 after u_predicate/u_retire/answer_count\[83\]$_DFF_P_ (another clock leaf)
   eco: u_predicate/d1_speculate_disable$_DFF_P_ joins chain 0 after u_predicate/u_retire/retired_bv\[9\]$_DFF_P_ (another clock leaf)
   eco before repair: ss setup 15.9 ps, hold -11.1 ps; ff setup 166.4 ps, hold -17.3 ps; slew violations 0, capacitance violations 0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: hold buffer eco_hold_1 before u_cmd_decode/wait_speculate_disable$_DFF_P_/SI, hold 2.8 ps at FF
   eco after repair: ss setup 15.9 ps, hold 25.5 ps; ff setup 166.4 ps, hold 4.7 ps; slew violations 0, capacitance violations 0
   eco: 20 cells added, 0 resized, 0 moved, 0 removed, 41 nets to route
   eco route round 1: 41 nets routed in 5.8 min, 0 router markers, 158 markers in the region, 0 new, check 0.9 min
   eco route: 41 nets routed in 1 rounds and 7.7 min, 35018 held wires unchanged, markers in the region 158 before and 158 after
   eco after:  ss setup 15.9 ps, hold 25.4 ps; ff setup 165.9 ps, hold 5.1 ps; slew violations 0, capacitance violations 0

The spine chains had 1,450, 1,450, 1,449 and 1,449 flops and now have one more each. Three flops were
moved 0.3 to 3.3 um clear of held wires. The stage took about 13 minutes. Its "before" is the edited
netlist before repair, with placement estimates under the new nets and the release 1.0 sign-off
extraction under every other net. Release 1.0's final top itself had setup +15.9 ps at SS and hold
+9.5 ps at FF on that extraction (run R3's ECO stage).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 final top (run R3)
     - after the edit, before repair
     - trial 5
   * - setup at SS, stage (ps)
     - +15.9
     - +15.9
     - +15.9
   * - hold at FF, stage (ps)
     - +9.5
     - -17.3
     - +5.1
   * - setup at SS / hold at FF, sign-off (ps)
     - +15.9 / +10.0
     -
     - +15.9 / +5.1
   * - setup at SS / hold at FF, flat (ps)
     - +15.9 / +10.6
     -
     - +15.9 / +5.1
   * - cells added / resized / moved / removed
     -
     -
     - 20 / 0 / 0 / 0 (4 registers, 13 gates, 3 hold buffers)
   * - nets routed again
     -
     -
     - 41, every other wire held word for word
   * - router markers in the changed region
     - 158
     -
     - 158, none new
   * - hold buffers, top
     - 4,247 (6.46%)
     -
     - 4,249 (6.46%)
   * - SLVT, top
     - 18.51%
     -
     - 18.50%

The worst setup path is still release 1.0's (``retire_seq[0]`` to ``d2_match[108]``), and the worst hold
path at FF is now the scan link from ``d1_speculate_disable`` into ``occupied[23]``.

Sign-off of trial 5
-------------------

The first full run used a configuration that also ran the unchanged release 1.0 bench on the patched
RTL as an extra bench. Every check of the layout, timing and logic passed, and coverage and mutants
stopped because 7 runs of that bench fail on the patched RTL:

::

   PASS  frozen       4 of 4 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        30 of 30 items passed, 74 s
   PASS  routing      6 of 6 items passed, 556 s
   PASS  drc          3 of 3 items passed
   ERROR coverage     1 of 2 items passed, 494 s
   ERROR mutants      0 of 1 items passed, 696 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ocu_cluster_eco (not signed off): 28 passed; failed: coverage, mutants, record

The release 1.0 bench writes random values to bits 31:2 of register 0x0, which release 1.0 ignores.
Release 1.1 gives bit 2 its meaning, so after such a write speculation is off and a draw that this
bench expects culled speculatively is rendered, as the amended specification requires (*Interface and
behaviour*, section Configuration registers). The unchanged bench now runs in a configuration of its
own (``ocu_cluster_eco_bench_1_0``, design and bench only), its 7 failing runs are listed in
``signoff/pending``, and the changed top's configuration runs the patched bench, which carries the
same runs with bit 2 kept clear where release 1.0's expectations apply.

With the configuration as committed (the patched bench alone, the [frozen] placement kept and the goals
below), ``signoff run --record`` on the same layout gave:

::

   PASS  frozen       5 of 5 items passed
   PASS  coverage     3 of 3 items passed, 811 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1195 s
   PASS  mutants      2 of 2 items passed, 1258 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS ocu_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The two mutants that survive (``ocu_cull_in`` FIFO entry, ``ocu_summary_update`` pick enable) are
release 1.0's survivors at the same draw, in unchanged slice logic (*Mutants and their survivors*). The
release 1.0 bench on the patched RTL (``ocu_cluster_eco_bench_1_0``, design and bench only) passes 5 of
its 12 runs, and the other 7 are open as listed.

``signoff run --release`` on the same layout, after the record was written, gave ``SIGNOFF PASS
ocu_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults``.

The [frozen] figures of the run were 20 cells added, 0 removed, 0 resized, 0 moved and 41 nets routed
again, against the configuration's bounds of 25, 0, 0, 0 and 47, which come from the patch (the
comments in the configuration give the count). Ports, pins, pin order, outline and the placement of
every release 1.0 cell are unchanged.

The DRC deck ran on 92 of the die's 460 windows, as for release 1.0, and found nothing in the classes
that it judges. Of the classes that stock blocks break too, which it does not judge, the ECO top has 10
markers that release 1.0's run did not have and 5 fewer: 8 inside the four new SDFH flops (LIG.S.4-5
and M1.S.2, which the sampled windows of release 1.0 show about 5,000 times each), one M4.S.3 and one
V1.S.4 on routed nets at (104.25, 223.34) and (97.79, 175.12) um.

``make signoff`` on the same build at commit 89e807e ran the ECO stage again (its script had been
refactored) with the same figures as trial 5, and gave SIGNOFF PASS for ``ocu_slice``, ``ocu_cluster``
and ``ocu_cluster_eco`` (31 checks, record compared), the release 1.0 bench open on its 7 listed runs,
every own check passing on both tops, and exit status 0. Every release 1.0 stage was up to date.

Own checks
----------

``make eco-checks`` on trial 5, each check in its own folder (``build/measure_eco``, ``build/scan_eco``):

::

   FLAT PASS func SS / func FF / shift SS / shift FF
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS
   scan checks: 4 passed, 0 failed
   scan checks: 20 passed, 0 failed
   floorplan and scan checks: 1327 passed, 0 failed

Flat timing gives setup +15.9 ps at SS and hold +5.1 ps at FF, with every slice budget met in all four
contexts. The clock figures are release 1.0's (skew 80.3 ps at SS and 49.8 ps at FF, largest insertion
430.6 ps), since the new registers hang on existing leaves.

Run R6
------

The stage ran once more in run R6 (*Release runs R0 to R9*), on a release 1.0 top that a later clean
build gave, with setup +1.8 ps at SS in sign-off against +15.9 ps on run R3's. The edit was the same
(4 registers, 13 gates), hold repair needed one buffer instead of three, and 38 nets were routed in one
round with 35,736 held wires unchanged and 239 markers in the changed region before and after. Sign-off
gave SIGNOFF PASS ``ocu_cluster_eco`` with setup +0.9 ps at SS and hold +2.6 ps at FF. Flat timing
missed by 0.1 ps at SS on ``cc_req_valid`` to ``u_cull_fanout/cull_valid``: the release 1.0 net
``net2547`` gains a load, its whole wire is routed again, and the new route runs beside a net of that
path on M5 for 2.9 um. The stage judges the top alone, where the path keeps +0.9 ps.

Trial G1: guards around near-critical held wires
-------------------------------------------------

The cure for the flat miss of run R6 (commit 351a308): before the route, the stage collects the nets of
every setup path at SS with less than 20 ps to spare (up to 20 paths an endpoint, on the release 1.0
sign-off extraction with estimates under the new nets), and the route gives their held wires guards on
M4 and above, each merged rectangle grown by the layer's pitch. A changed net then keeps at least one
free track between itself and such a wire. Guards within two pitches of a changed net's pin on a block
or a port are left out. The trial ran the stage alone on a copy of run R6's build, on run R6's release 1.0
top and sign-off extraction:

::

   eco: 172 nets on setup paths under 20 ps at SS are guarded in the route
   eco: 18 cells added, 0 resized, 0 moved, 0 removed, 38 nets to route
   eco route round 1: 255 guards around the held wires of 172 nets
   eco route round 1: 38 nets routed in 3.5 min, 0 router markers, 239 markers in the region, 0 new, check 0.7 min
   eco route: 38 nets routed in 1 rounds and 5.0 min, 35736 held wires unchanged, markers in the region 239 before and 239 after
   eco after:  ss setup 1.8 ps, hold 23.7 ps; ff setup 154.0 ps, hold 2.6 ps; slew violations 0, capacitance violations 0

``make flat-timing`` on the changed top then gave FLAT PASS in both modes at SS and FF: setup +0.9 ps
at SS (``cc_req_data[11]`` to ``u_cull_fanout/cull_data[11]``, a release 1.0 path), hold +2.3 ps at FF,
and ``cc_req_valid`` to ``u_cull_fanout/cull_valid`` back at +1.0 ps, as on the release 1.0 top. The
smallest slice budget margin is 0.2 ps (the minimum output delay of ``cull_credit`` on u_slice0; 0.3 ps
on the release 1.0 top). The stage's own setup figure went from +0.9 to +1.8 ps.

Run R7
------

Release run R7 (a clean clone of 351a308, *Release runs R0 to R9*) rebuilt run R6's release 1.0 top byte
for byte, and its ECO stage gave trial G1's figures and a ``final.odb`` equal to trial G1's byte for byte:
18 cells added, 38 nets routed in one round, 35,736 held wires unchanged, 239 markers in the changed
region before and after, setup +1.8 ps at SS and hold +2.6 ps at FF on the layout's extraction. Sign-off
gave SIGNOFF PASS ``ocu_cluster_eco`` (31 passed) with setup +1.9 ps at SS and hold +2.6 ps at FF, and
every own check passed on the changed top, flat timing with +0.9 ps at SS and +2.3 ps at FF.

Not checked
-----------

- Trial G1 and run R7 ran on run R6's release 1.0 top only; the guards were not tried on run R3's top.
- The stage routes a release 1.0 net that gains a load in full, and does not judge flat timing, which
  let the 0.1 ps miss of run R6 through. Since trial G1 the route keeps a track away from the held wires
  of near-critical nets on M4 and above; on M2 and M3, and for nets with 20 ps or more to spare, a
  changed net may still run beside a held wire.
- The stage's own judges were seen to fail only on new markers (trial 2). A changed held wire, an
  unrouted net and negative slack after the route were not met.
- The stage's "start" figures are taken from run R3's ECO stage, not measured in the stage.
- The sign-off SS and FF extractions of release 1.0 are one file, so the repair saw the same
  parasitics at both corners.
