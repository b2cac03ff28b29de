Integration notes
=================

The cluster is handed to chip integration as one hardened top, ``ocu_cluster``, which contains four placed
copies of the hardened slice ``ocu_slice``. The GPU places four clusters, each strapped with its own
number. The ports and their behaviour are specified in *Interface and behaviour*, and the floorplan,
clocking and power grid in *Design plan*. These notes collect what the chip needs to place, power, clock
and test the cluster, and what the top needs to place the slices.

Outline and pins
----------------

The cluster's die is 191.088 x 228.150 um, with its core 1.08 um inside the die on every side. The
``cc_``, ``cmd_`` and ``fe_`` links, ``clk``, ``rst_n`` and ``cluster_id`` sit on the north edge at the
spine, and ``qr_`` and the scan ports on the south edge. The ``drK_`` pins sit on the west edge for K = 0
and 1 and on the east edge for K = 2 and 3, level with the depth-result pins of slice K. Signals are routed
up to M7, and M8 and M9 carry power.

Hand-off views
--------------

Both levels are delivered from their final databases by ``make handoff``, which first runs the flow to
the top's GDS. Each level has a folder of its own under ``build/handoff``, and a manifest beside the two
folders lists every file with its size and SHA-256, the commit it was built from and whether the working
tree was clean. The target fails if any file is missing or empty. ``make handoff-files`` writes the same
folders from final files that already exist, without running the flow. By default it takes the flow's
files, and ``HANDOFF_FLOW`` can name another build folder laid out like ``build/flow``. Single inputs are
named by ``HANDOFF_SLICE_DB``, ``HANDOFF_SLICE_GDS``, ``HANDOFF_SLICE_VIEWS``, ``HANDOFF_CLUSTER_DB`` and
``HANDOFF_CLUSTER_GDS``. The SPEF of a level is always the one written beside its database.

In the table, NAME is ``ocu_slice`` or ``ocu_cluster`` and CORNER is ``SS``, ``TT`` or ``FF``.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - content
     - made by
   * - ``NAME.odb``
     - both
     - routed database with fill
     - ``make slice-final``, ``make cluster-final``
   * - ``NAME.gds``
     - both
     - layout, with the SRAM macros streamed as empty cells
     - ``make slice-gds``, ``make cluster-gds``
   * - ``ocu_slice.lef``
     - slice
     - abstract: outline, pins on M4 and M6 (west edge) and on the east edge, obstruction on M1 to M6,
       supply pins on the M6 straps
     - ``make slice-handoff``
   * - ``ocu_cluster.lef``
     - top
     - abstract: outline, signal pins on M4 to M7 at the edges, obstruction over the outline on M1 to M9,
       supply pins on the M9 straps
     - ``make handoff``
   * - ``ocu_slice_CORNER.lib``
     - slice
     - timing model at one corner
     - ``make slice-handoff``
   * - ``ocu_cluster_CORNER.lib``
     - top
     - timing model at one corner, with the slices timed by their own Liberty of that corner
     - ``make handoff``
   * - ``NAME.v``
     - both
     - netlist with the scan chains, without tap and filler cells
     - ``make handoff``
   * - ``NAME_CORNER.spef``
     - both
     - extracted parasitics
     - ``make slice-final``, ``make cluster-final``
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - both
     - constraints of each mode, in ps and fF
     - in the repository
   * - ``manifest.txt``
     - both
     - size and SHA-256 of every file, commit, state of the working tree, and the inputs used
     - ``make handoff``
   * - flat clock report
     - both
     - insertion at every slice flop, spine flop and SRAM clock pin, and the skew, at SS and FF in both
       modes
     - ``make clock-report``
   * - flat timing and clock tables
     - both
     - slice budgets by mode, crossings between spine and slices, coarse-cull port, SRAM clock offsets,
       pipeline steps and clock insertion, as a reStructuredText fragment
     - ``make measure-tables``, from the reports of ``make flat-timing`` and ``make clock-report``

The Liberty views are written from the functional SDC without a driving cell on the inputs, because the
timing model would otherwise count that cell (about 25 ps) into every arc and make hold at the top look
better than it is. Each corner is written in its own session, since with several corners loaded the fast
view takes the slow clock-to-output. The slice's views from placement serve the top's early stages only. A
top balanced to a placed slice's clock latency misses hold against the routed slice, so the top's tree, its
final timing and its own views use the views of the routed slice.

The ASAP7 platform has one set of extraction rules, so each level is extracted once in its final stage,
and the three SPEF files of a level are the same file under the name of each corner. The netlist leaves
out the tap and filler cells because they have no timing model. The database and the GDS contain them.

The SDC files are the constraints of the repository, and the slice's are its budgets. They set every port
delay against the layout's mean clock arrival, which they measure when they are read through the
sign-off command's ``sdc.tcl``. They must therefore be read in OpenROAD or OpenSTA where that file is
present, with the level's netlist and parasitics loaded.

The GDS holds no layout for the SRAMs. The chip's final merge must supply the macro layouts for
``fakeram_256x64`` and ``fakeregfile_64x64``, and every timing figure that rests on their typical-only
Liberty is an estimate. The flat clock report of both levels is not part of the hand-off and is made by
``make clock-report``.

Clock
-----

The cluster has one clock pin, ``clk``, on the north edge at the spine centre line. The insertion from that
pin is planned at 420 ps at SS to the spine's flops and the slices' flops, with every sink at most 595 ps,
so that the cluster lines up with the neighbouring depth-test units. The skew across both levels, SRAM
clock pins included, is at most 100 ps at every corner.

Inside the cluster, the clock latency at each slice clock pin is 170 ps at SS, the four pins within
10 ps, and 106 ps at FF, within 6 ps (the FF window is the H's own ratio of FF to SS delay, from run E1). The slice's own tree adds 250 ps to its flops and 200 ps to its SRAM clock
pins at SS. The slice's Liberty carries its internal insertion in its arcs, so the top is timed from the
slice pin. The flat clock report of run E1 measures 170.7 to 172.4 ps at the slice pins at SS and 106.3
to 107.7 ps at FF, about 5 ps later at FF than the first estimate of 99 to 105 ps, from which the FF
window was derived again. The slice flops lie between 397.9 and
426.8 ps, the spine flops between 386.2 and 426.3 ps, and the SRAM clock pins from 352.7 ps, all at SS.
The skew across both levels is 74.1 ps at SS and 47.4 ps at FF, and the largest insertion is 426.8 ps
(259.6 ps at FF). These rest on the SRAMs' typical-only Liberty and are estimates. The insertion at each
slice and SRAM clock pin and the earliest and latest flop of each level are given in the run record
*Flat timing and clock tables, run E1*.

Slice budgets
-------------

The slice is signed off alone against the input and output delays of its ports and the clock latency at
its clock pin, and the same budgets are checked in flat timing in each of the four placed contexts. The
budgets are given in *Design plan*, section Slice budgets. Every slice port is driven by or lands on a
flop within 20 um of its pin, with no logic between, and no path passes combinationally through a slice.
Hold on the crossings is repaired at the receiving end, inside the slice for its inputs and in the top
for the spine's boundary inputs.

The scan ports are constrained in the ``func`` mode too, but with ``scan_en`` held low their paths are
idle, so their maximum delay is held to the ``shift`` budget only. Flat timing also reports, for each
slice and each class of port (``cull_``, ``sv_``, ``cfg_``, ``rt_``, ``rc_``, ``dr_`` and scan) in each
direction, the worst hold slack at FF, the worst setup slack at SS and the hold buffers on those paths,
and fails on any negative slack. The tables of run T4 are given in the same run record.

Placement of the slices
-----------------------

.. list-table::
   :header-rows: 1

   * - instance
     - position
     - orientation
     - spine-facing edge
     - outboard edge (``dr_`` pins)
   * - ``u_slice0``
     - west column, north
     - MY
     - east
     - west
   * - ``u_slice1``
     - west column, south
     - MY
     - east
     - west
   * - ``u_slice2``
     - east column, north
     - R0
     - west
     - east
   * - ``u_slice3``
     - east column, south
     - R0
     - west
     - east

The slice abstract is drawn for the east side, with its spine pins on the west edge, so the west pair is
the mirrored copy. Its width is a multiple of 0.144 um (the M1 and M5 pitches) and its height a multiple of
the 0.27 um row, so the mirrored copy keeps its vertical tracks and rows on grid. Each slice
(76.464 x 106.920 um) is placed with ``place_macro`` on the top's track grid. The two slices of a column
are 10.0 um apart, within the specification's 12 um, and the spine strip between the columns is 23.3 um
wide. Each column has a strip of at least 6 um on its outboard side (6.3 um west, 6.4 um east) for the
depth-result port registers of the top.

Power
-----

The slice's supply pins are its M6 straps, ``VDD`` and ``VSS``, on a 5.4 um pitch across its width. Over
each slice the top lays M7 straps on a 5.4 um pitch that cross every one of them and join them through
V6 via arrays. Above, M8 straps 1.96 um wide on a 6 um pitch and M9 straps 1.6 um wide on a 10 um pitch
cover the whole die and carry no signals. The cluster is fed at supply points on M9 on a 40 um pitch for
each rail, each point a pad-sized group of five points on the M9 strap under it: ``VDD`` at x = 8.48 +
40k um and ``VSS`` at x = 26.08 + 40k um, both at y = 14 + 40j um. The chip's bumps must land on those
points.

The static drop of 3% of the supply per rail is shared as 0.75% inside each slice and 2.25% in the top,
measured from the M9 points. Drop above those points belongs to the chip. Run E1 measured:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - worst point
   * - slice, from its M6 pins
     - 0.75%
     - 0.463%
     - 0.450%
     - the sample-count register file
   * - top, from the M9 points
     - 2.25%
     - 1.521%
     - 1.347%
     - the centre of ``u_slice2`` (VDD) and ``u_slice1`` (VSS)

The power at TT is 41.9 mW a slice, macros included, and 180.9 mW for the cluster. The top's IR run counts
each slice instance with its own run's power, because the slice abstracts carry no current of their own.
These figures rest on the SRAMs' Liberty power and are estimates.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
   * - 3:0
     - spine
   * - 7:4
     - ``u_slice0``
   * - 11:8
     - ``u_slice1``
   * - 15:12
     - ``u_slice2``
   * - 19:16
     - ``u_slice3``

The scan ports sit on the south end of the spine. Shift runs at 100 MHz with ``scan_en`` high, and the scan
ports have 40% of the period outside the cluster. Every flop is an SDFH, which has only a QN output, so
each chain inverts at every stage, and a pattern must be loaded with the inversion of each stage taken
into account. Chains are stitched by placement inside each partition and never cross between the spine and
a slice. The clock gates pass the clock while ``scan_en`` is high, and the SRAM wrappers block every
access to the macros. The chain lengths follow the stitching and are reported by the stitching stage of
each level.

Straps
------

``cluster_id[1:0]`` is a top input that gives the cluster's number, 0 to 3. The cluster owns the tile rows
with ``ty mod 4`` equal to it, so each of the four clusters of the GPU must be strapped with a different
value. It must stay constant while the clock runs. The top registers it and feeds the registered value to
each slice. ``slice_id[1:0]`` is tied to K inside the top for ``u_sliceK`` and is not a pin of the
cluster.

Reset
-----

``rst_n`` is active low and sampled at every rising edge of ``clk``. The cluster has no reset synchronizer
of its own, so the chip must deliver ``rst_n`` synchronous to ``clk``, within the 500 ps input budget. The
minimum reset length, the outputs during reset and the ready times after it are specified in *Interface
and behaviour*, section Reset. Inside the cluster, ``ocu_reset_pipe`` registers the reset twice and drives
one output for the spine and one for each slice, each placed near its slice, and each slice registers its
reset once more. After a reset the slices sweep their summaries to neutral for 256 cycles, during which
requests are accepted and unswept tiles test as visible.
