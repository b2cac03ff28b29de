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
10 ps, and 106 ps at FF, within 6 ps. The FF window is the H's own ratio of FF to SS delay (*Design
plan*, section Clocking). The slice's own tree adds 250 ps to its flops and 200 ps to its SRAM clock pins
at SS. The slice's Liberty carries its internal insertion in its arcs, so the top is timed from the slice
pin. The registers of the spine that capture ``rc_count`` and ``sv_data`` straight from the slice pins
are clocked about 22 ps ahead of the slice registers at SS, by design.

The flat clock report of release run R3 gives the figures below, with the insertion from the cluster's
clock pin in ps, in both modes, at every slice and SRAM clock pin, and the earliest and latest flop of
the spine and of each slice. The earliest spine flop is a slice's reset register on its slice's branch
tap. The figures rest on the SRAMs' typical-only Liberty and are estimates. The report is written by
``make clock-report``.

=====  ======  =========  =====  ======================  =====  =====
mode   corner  skew (ps)  limit  largest insertion (ps)  limit  check
=====  ======  =========  =====  ======================  =====  =====
func   SS      80.3       100.0  430.6                   595.0  pass
func   FF      49.8       100.0  260.3                   595.0  pass
shift  SS      80.3       100.0  430.6                   595.0  pass
shift  FF      49.8       100.0  260.3                   595.0  pass
=====  ======  =========  =====  ======================  =====  =====

========================================  =======  =======  ========  ========
clock pin                                 func SS  func FF  shift SS  shift FF
========================================  =======  =======  ========  ========
u_slice0/clk                              168.6    104.9    168.6     104.9
u_slice1/clk                              170.5    106.4    170.5     106.4
u_slice2/clk                              168.3    104.6    168.3     104.6
u_slice3/clk                              170.5    106.4    170.5     106.4
u_slice0/u_bank0/u_ram/clk                358.6    215.7    358.6     215.7
u_slice0/u_bank1/u_ram/clk                352.4    212.3    352.4     212.3
u_slice0/u_bank2/u_ram/clk                350.6    210.8    350.6     210.8
u_slice0/u_bank3/u_ram/clk                362.1    217.3    362.1     217.3
u_slice0/u_sample_count/u_qcnt/u_rf/rclk  355.7    213.5    355.7     213.5
u_slice0/u_sample_count/u_qcnt/u_rf/wclk  355.6    213.4    355.6     213.4
u_slice1/u_bank0/u_ram/clk                360.5    217.2    360.5     217.2
u_slice1/u_bank1/u_ram/clk                354.4    213.8    354.4     213.8
u_slice1/u_bank2/u_ram/clk                352.6    212.3    352.6     212.3
u_slice1/u_bank3/u_ram/clk                364.0    218.8    364.0     218.8
u_slice1/u_sample_count/u_qcnt/u_rf/rclk  357.6    215.0    357.6     215.0
u_slice1/u_sample_count/u_qcnt/u_rf/wclk  357.5    214.9    357.5     214.9
u_slice2/u_bank0/u_ram/clk                358.2    215.3    358.2     215.3
u_slice2/u_bank1/u_ram/clk                352.1    212.0    352.1     212.0
u_slice2/u_bank2/u_ram/clk                350.3    210.4    350.3     210.4
u_slice2/u_bank3/u_ram/clk                361.7    216.9    361.7     216.9
u_slice2/u_sample_count/u_qcnt/u_rf/rclk  355.3    213.2    355.3     213.2
u_slice2/u_sample_count/u_qcnt/u_rf/wclk  355.2    213.1    355.2     213.1
u_slice3/u_bank0/u_ram/clk                360.4    217.1    360.4     217.1
u_slice3/u_bank1/u_ram/clk                354.2    213.8    354.2     213.8
u_slice3/u_bank2/u_ram/clk                352.4    212.2    352.4     212.2
u_slice3/u_bank3/u_ram/clk                363.9    218.7    363.9     218.7
u_slice3/u_sample_count/u_qcnt/u_rf/rclk  357.5    215.0    357.5     215.0
u_slice3/u_sample_count/u_qcnt/u_rf/wclk  357.4    214.9    357.4     214.9
========================================  =======  =======  ========  ========

========  =====  ======  ========  =========================================================  ======  =============================================================
flops     mode   corner  earliest  earliest flop                                              latest  latest flop
========  =====  ======  ========  =========================================================  ======  =============================================================
spine     func   SS      364.2     u_reset_pipe/slice3_reset_n$_DFF_P_/CLK                    430.6   u_predicate/u_bv_state/g_group[4].stored[24]$_SDFFE_PN1P_/CLK
spine     func   FF      218.3     u_predicate/u_retire/answer_count[101]$_DFF_P_/CLK         260.3   u_predicate/u_bv_state/g_group[4].stored[24]$_SDFFE_PN1P_/CLK
spine     shift  SS      364.2     u_reset_pipe/slice3_reset_n$_DFF_P_/CLK                    430.6   u_predicate/u_bv_state/g_group[4].stored[24]$_SDFFE_PN1P_/CLK
spine     shift  FF      218.3     u_predicate/u_retire/answer_count[101]$_DFF_P_/CLK         260.3   u_predicate/u_bv_state/g_group[4].stored[24]$_SDFFE_PN1P_/CLK
u_slice0  func   SS      395.9     u_slice0/u_cull_in/fifo[1][48]$_DFFE_PP_/CLK               423.0   u_slice0/g_lane[0].u_cull_lane/bound[2]$_DFFE_PP_/CLK
u_slice0  func   FF      240.6     u_slice0/u_summary_update/entry_tile[1][20]$_DFFE_PP_/CLK  256.8   u_slice0/u_cull_in/fifo[1][12]$_DFFE_PP_/CLK
u_slice0  shift  SS      395.9     u_slice0/u_cull_in/fifo[1][48]$_DFFE_PP_/CLK               423.0   u_slice0/g_lane[0].u_cull_lane/bound[2]$_DFFE_PP_/CLK
u_slice0  shift  FF      240.6     u_slice0/u_summary_update/entry_tile[1][20]$_DFFE_PP_/CLK  256.8   u_slice0/u_cull_in/fifo[1][12]$_DFFE_PP_/CLK
u_slice1  func   SS      397.8     u_slice1/u_cull_in/fifo[1][48]$_DFFE_PP_/CLK               424.9   u_slice1/g_lane[0].u_cull_lane/bound[2]$_DFFE_PP_/CLK
u_slice1  func   FF      242.1     u_slice1/u_summary_update/entry_tile[1][20]$_DFFE_PP_/CLK  258.3   u_slice1/u_cull_in/fifo[1][12]$_DFFE_PP_/CLK
u_slice1  shift  SS      397.8     u_slice1/u_cull_in/fifo[1][48]$_DFFE_PP_/CLK               424.9   u_slice1/g_lane[0].u_cull_lane/bound[2]$_DFFE_PP_/CLK
u_slice1  shift  FF      242.1     u_slice1/u_summary_update/entry_tile[1][20]$_DFFE_PP_/CLK  258.3   u_slice1/u_cull_in/fifo[1][12]$_DFFE_PP_/CLK
u_slice2  func   SS      395.5     u_slice2/u_cull_in/fifo[1][48]$_DFFE_PP_/CLK               422.6   u_slice2/g_lane[0].u_cull_lane/bound[2]$_DFFE_PP_/CLK
u_slice2  func   FF      240.3     u_slice2/u_summary_update/entry_tile[1][20]$_DFFE_PP_/CLK  256.4   u_slice2/u_cull_in/fifo[1][12]$_DFFE_PP_/CLK
u_slice2  shift  SS      395.5     u_slice2/u_cull_in/fifo[1][48]$_DFFE_PP_/CLK               422.6   u_slice2/g_lane[0].u_cull_lane/bound[2]$_DFFE_PP_/CLK
u_slice2  shift  FF      240.3     u_slice2/u_summary_update/entry_tile[1][20]$_DFFE_PP_/CLK  256.4   u_slice2/u_cull_in/fifo[1][12]$_DFFE_PP_/CLK
u_slice3  func   SS      397.7     u_slice3/u_cull_in/fifo[1][48]$_DFFE_PP_/CLK               424.8   u_slice3/g_lane[0].u_cull_lane/bound[2]$_DFFE_PP_/CLK
u_slice3  func   FF      242.1     u_slice3/u_summary_update/entry_tile[1][20]$_DFFE_PP_/CLK  258.2   u_slice3/u_cull_in/fifo[1][12]$_DFFE_PP_/CLK
u_slice3  shift  SS      397.7     u_slice3/u_cull_in/fifo[1][48]$_DFFE_PP_/CLK               424.8   u_slice3/g_lane[0].u_cull_lane/bound[2]$_DFFE_PP_/CLK
u_slice3  shift  FF      242.1     u_slice3/u_summary_update/entry_tile[1][20]$_DFFE_PP_/CLK  258.2   u_slice3/u_cull_in/fifo[1][12]$_DFFE_PP_/CLK
========  =====  ======  ========  =========================================================  ======  =============================================================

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
and fails on any negative slack.

The tables in this section and the next four were generated by ``make measure-tables`` from the flat
timing and clock reports of release run R3 (commit 1594d1e), the last release. The same tables for run
R9, the current design, signed off at both levels but not released, are in *Flat timing and clock
tables, run R9*. They rest on the SRAMs' typical-only Liberty and are estimates. A figure is the worst
bit's delay outside the slice in ps, read in that
slice's placed context at that corner. A maximum delay must stay at or under its budget, a minimum delay
at or over it. The scan ports' maximum delay in ``func`` is idle with ``scan_en`` low and held to the
``shift`` budget.

Mode ``func``:

===========  ===  =====  ===========  =========  =========  =========  =========  =========  =========  =========  =========
ports        dir  delay  func budget  slice0 SS  slice0 FF  slice1 SS  slice1 FF  slice2 SS  slice2 FF  slice3 SS  slice3 FF
===========  ===  =====  ===========  =========  =========  =========  =========  =========  =========  =========  =========
cfg_epoch    in   max    600          160.7      82.0       274.8      150.3      205.7      111.2      345.4      190.1
cfg_epoch    in   min    -20          73.7       38.3       133.5      76.0       79.8       39.3       203.8      111.7
cluster_id   in   max    600          162.1      81.7       205.5      123.0      162.8      82.2       205.5      122.9
cluster_id   in   min    -20          72.0       35.2       105.7      67.5       72.3       35.5       105.7      67.4
cull_credit  out  max    600          51.6       29.1       107.2      66.5       56.5       31.8       146.3      91.8
cull_credit  out  min    0            11.8       4.9        55.5       38.0       15.5       7.3        72.8       50.9
cull_data    in   max    600          238.1      127.2      305.3      185.5      242.8      128.7      305.5      185.7
cull_data    in   min    -20          78.5       35.1       120.6      65.2       82.1       37.1       121.6      66.1
cull_valid   in   max    600          305.2      165.4      337.4      197.2      231.2      135.6      337.9      197.6
cull_valid   in   min    -20          195.5      102.6      223.7      130.6      136.1      75.9       224.2      130.9
dr_data      in   max    450          205.9      100.5      221.9      106.7      188.9      90.5       237.6      105.2
dr_data      in   min    -20          51.0       21.0       64.1       29.2       40.9       15.7       48.2       18.2
dr_ready     out  max    450          348.7      238.1      362.9      241.8      372.2      224.1      445.6      325.7
dr_ready     out  min    0            52.5       22.2       40.3       17.5       46.1       26.0       29.9       14.1
dr_valid     in   max    450          143.0      70.2       147.5      73.6       125.2      60.8       133.9      62.8
dr_valid     in   min    -20          72.4       31.3       75.4       33.8       54.3       22.7       62.7       24.6
rc_count     out  max    600          149.7      95.8       91.4       61.4       132.3      85.2       81.7       54.3
rc_count     out  min    0            31.5       26.0       30.7       26.2       30.1       25.0       18.1       16.2
rc_valid     out  max    600          175.5      101.1      94.5       55.1       138.8      90.3       98.8       58.7
rc_valid     out  min    0            100.9      60.7       36.3       21.0       69.3       50.0       40.3       24.7
rst_n        in   max    600          102.9      44.7       243.4      125.8      103.0      44.4       175.1      94.9
rst_n        in   min    -20          33.0       9.0        161.9      77.2       34.7       8.7        104.2      53.3
rt_slot      in   max    600          328.1      185.8      252.6      113.6      328.8      186.4      232.0      109.5
rt_slot      in   min    -20          165.7      96.6       127.2      59.9       165.7      96.6       71.0       32.8
rt_valid     in   max    600          284.0      138.6      162.2      78.7       286.5      141.1      163.5      79.8
rt_valid     in   min    -20          175.6      90.9       79.7       37.3       177.9      93.2       80.8       38.3
scan_in      in   max    shift        idle       idle       idle       idle       idle       idle       idle       idle
scan_in      in   min    -20          49.7       29.0       10.0       1.9        60.9       35.9       8.6        1.1
scan_out     out  max    shift        idle       idle       idle       idle       idle       idle       idle       idle
scan_out     out  min    0            143.9      87.1       73.6       43.3       133.0      76.3       72.3       42.3
sv_data      out  max    600          89.7       58.2       88.8       58.5       138.5      91.8       131.6      90.2
sv_data      out  min    0            29.7       24.2       29.2       24.7       75.6       53.1       51.8       37.5
sv_valid     out  max    600          203.0      119.1      245.2      130.7      177.7      98.3       201.0      114.7
sv_valid     out  min    0            118.6      74.6       148.8      86.6       105.8      63.4       119.7      71.2
===========  ===  =====  ===========  =========  =========  =========  =========  =========  =========  =========  =========

Mode ``shift``:

===========  ===  =====  ============  =========  =========  =========  =========  =========  =========  =========  =========
ports        dir  delay  shift budget  slice0 SS  slice0 FF  slice1 SS  slice1 FF  slice2 SS  slice2 FF  slice3 SS  slice3 FF
===========  ===  =====  ============  =========  =========  =========  =========  =========  =========  =========  =========
cfg_epoch    in   max    4500          160.7      82.0       274.8      150.3      205.7      111.2      345.4      190.1
cfg_epoch    in   min    -20           73.7       38.3       133.5      76.0       79.8       39.3       203.8      111.7
cluster_id   in   max    4500          162.1      81.7       205.5      123.0      162.8      82.2       205.5      122.9
cluster_id   in   min    -20           72.0       35.2       105.7      67.5       72.3       35.5       105.7      67.4
cull_credit  out  max    4500          51.6       29.1       107.2      66.5       56.5       31.8       146.3      91.8
cull_credit  out  min    0             11.8       4.9        55.5       38.0       15.5       7.3        72.8       50.9
cull_data    in   max    4500          238.1      127.2      305.3      185.5      242.8      128.7      305.5      185.7
cull_data    in   min    -20           78.5       35.1       120.6      65.2       82.1       37.1       121.6      66.1
cull_valid   in   max    4500          305.2      165.4      337.4      197.2      231.2      135.6      337.9      197.6
cull_valid   in   min    -20           195.5      102.6      223.7      130.6      136.1      75.9       224.2      130.9
dr_data      in   max    4500          205.9      100.5      221.9      106.7      188.9      90.5       237.6      105.2
dr_data      in   min    -20           51.0       21.0       64.1       29.2       40.9       15.7       48.2       18.2
dr_ready     out  max    4500          348.7      238.1      362.9      241.8      372.2      224.1      445.6      325.7
dr_ready     out  min    0             52.5       22.2       40.3       17.5       46.1       26.0       29.9       14.1
dr_valid     in   max    4500          143.0      70.2       147.5      73.6       125.2      60.8       133.9      62.8
dr_valid     in   min    -20           72.4       31.3       75.4       33.8       54.3       22.7       62.7       24.6
rc_count     out  max    4500          149.7      95.8       91.4       61.4       132.3      85.2       81.7       54.3
rc_count     out  min    0             31.5       26.0       30.7       26.2       30.1       25.0       18.1       16.2
rc_valid     out  max    4500          175.5      101.1      94.5       55.1       138.8      90.3       98.8       58.7
rc_valid     out  min    0             100.9      60.7       36.3       21.0       69.3       50.0       40.3       24.7
rst_n        in   max    4500          102.9      44.7       243.4      125.8      103.0      44.4       175.1      94.9
rst_n        in   min    -20           33.0       9.0        161.9      77.2       34.7       8.7        104.2      53.3
rt_slot      in   max    4500          328.1      185.8      252.6      113.6      328.8      186.4      232.0      109.5
rt_slot      in   min    -20           165.7      96.6       127.2      59.9       165.7      96.6       71.0       32.8
rt_valid     in   max    4500          284.0      138.6      162.2      78.7       286.5      141.1      163.5      79.8
rt_valid     in   min    -20           175.6      90.9       79.7       37.3       177.9      93.2       80.8       38.3
scan_in      in   max    4500          4159.6     4093.0     4078.1     4041.1     4156.9     4097.0     4075.9     4039.9
scan_in      in   min    -20           49.7       29.0       10.0       1.9        60.9       35.9       8.6        1.1
scan_out     out  max    4500          4125.1     4086.4     4030.1     4016.9     4125.4     4085.0     4026.5     4014.8
scan_out     out  min    0             143.9      87.1       73.6       43.3       133.0      76.3       72.3       42.3
sv_data      out  max    4500          89.7       58.2       88.8       58.5       138.5      91.8       131.6      90.2
sv_data      out  min    0             29.7       24.2       29.2       24.7       75.6       53.1       51.8       37.5
sv_valid     out  max    4500          203.0      119.1      245.2      130.7      177.7      98.3       201.0      114.7
sv_valid     out  min    0             118.6      74.6       148.8      86.6       105.8      63.4       119.7      71.2
===========  ===  =====  ============  =========  =========  =========  =========  =========  =========  =========  =========

Clock latency at each slice clock pin from the top's clock port (the same in both modes):

===============  ==============  =======  ===  ==============  =======  ===
slice clock pin  SS window       SS (ps)  SS   FF window       FF (ps)  FF
===============  ==============  =======  ===  ==============  =======  ===
u_slice0/clk     165.0 to 175.0  168.6    met  103.0 to 109.0  104.9    met
u_slice1/clk     165.0 to 175.0  170.5    met  103.0 to 109.0  106.4    met
u_slice2/clk     165.0 to 175.0  168.3    met  103.0 to 109.0  104.6    met
u_slice3/clk     165.0 to 175.0  170.5    met  103.0 to 109.0  106.4    met
===============  ==============  =======  ===  ==============  =======  ===

Crossings between the slices and the spine
------------------------------------------

Hold at FF and setup at SS of every crossing class of each slice in both directions, in ps, with the hold
buffers on those paths. Hold on a crossing into a slice is repaired inside the slice, so its buffers are
the same in each copy.

========  =====  ==============  ============  =============  =============  ==============  ============  ==============
slice     class  direction       func hold FF  func setup SS  shift hold FF  shift setup SS  hold buffers  most on a path
========  =====  ==============  ============  =============  =============  ==============  ============  ==============
u_slice0  cull   spine to slice  107.3         445.7          107.3          9445.7          221           6
u_slice0  cull   slice to spine  29.9          769.0          29.9           9769.0          0             0
u_slice0  sv     slice to spine  67.5          595.6          67.5           9595.6          0             0
u_slice0  cfg    spine to slice  102.1         593.8          102.1          9593.8          8             4
u_slice0  rt     spine to slice  159.2         352.4          159.2          9352.4          34            5
u_slice0  rc     slice to spine  66.1          620.9          66.1           9620.9          0             0
u_slice0  dr     spine to slice  72.5          514.9          72.5           9514.9          584           6
u_slice0  dr     slice to spine  66.9          446.0          66.9           9446.0          0             0
u_slice0  scan   spine to slice  92.6          28.0           92.6           5528.0          28            7
u_slice0  scan   slice to spine  123.1         179.6          123.1          5679.6          0             0
u_slice1  cull   spine to slice  143.5         388.8          143.5          9388.8          221           6
u_slice1  cull   slice to spine  72.3          664.8          72.3           9664.8          0             0
u_slice1  sv     slice to spine  67.9          555.4          67.9           9555.4          0             0
u_slice1  cfg    spine to slice  140.9         479.8          140.9          9479.8          8             4
u_slice1  rt     spine to slice  100.3         446.2          100.3          9446.2          34            5
u_slice1  rc     slice to spine  59.9          697.1          59.9           9697.1          0             0
u_slice1  dr     spine to slice  83.9          485.0          83.9           9485.0          584           6
u_slice1  dr     slice to spine  61.5          435.5          61.5           9435.5          0             0
u_slice1  scan   spine to slice  55.7          140.4          55.7           5640.4          28            7
u_slice1  scan   slice to spine  75.9          279.9          75.9           5779.9          0             0
u_slice2  cull   spine to slice  109.4         468.2          109.4          9468.2          221           6
u_slice2  cull   slice to spine  34.3          758.6          34.3           9758.6          0             0
u_slice2  sv     slice to spine  98.0          611.0          98.0           9611.0          0             0
u_slice2  cfg    spine to slice  103.0         552.4          103.0          9552.4          8             4
u_slice2  rt     spine to slice  161.9         351.6          161.9          9351.6          34            5
u_slice2  rc     slice to spine  60.9          648.6          60.9           9648.6          0             0
u_slice2  dr     spine to slice  68.6          534.1          68.6           9534.1          584           6
u_slice2  dr     slice to spine  63.9          428.9          63.9           9428.9          0             0
u_slice2  scan   spine to slice  101.4         37.0           101.4          5537.0          28            7
u_slice2  scan   slice to spine  114.3         185.3          114.3          5685.3          0             0
u_slice3  cull   spine to slice  144.6         388.5          144.6          9388.5          221           6
u_slice3  cull   slice to spine  82.3          654.3          82.3           9654.3          0             0
u_slice3  sv     slice to spine  88.7          587.7          88.7           9587.7          0             0
u_slice3  cfg    spine to slice  171.5         415.6          171.5          9415.6          8             4
u_slice3  rt     spine to slice  99.0          465.6          99.0           9465.6          34            5
u_slice3  rc     slice to spine  53.9          704.3          53.9           9704.3          0             0
u_slice3  dr     spine to slice  73.9          505.6          73.9           9505.6          584           6
u_slice3  dr     slice to spine  56.2          353.4          56.2           9353.4          0             0
u_slice3  scan   spine to slice  52.1          140.2          52.1           5640.2          28            7
u_slice3  scan   slice to spine  75.5          284.8          75.5           5784.8          0             0
========  =====  ==============  ============  =============  =============  ==============  ============  ==============

Coarse-cull port
----------------

The port's 650 ps outside leave 350 ps inside the cluster each way, counted from the mean clock arrival
at the registers. The table gives the clock arrival at the ``cc_`` port registers against that reference
and the setup slack left of the 350 ps.

The port delays count from ``u_predicate/d2_id[13]$_DFF_P_/CLK`` at SS and from ``u_slice0/u_cull_in/fifo[0][163]$_DFFE_PP_/CLK`` at FF.

======  ===  ==============  ==================  ============  =================  =========
corner  dir  reference (ps)  ``cc_`` flops (ps)  offset (ps)   setup of 350 (ps)  hold (ps)
======  ===  ==============  ==================  ============  =================  =========
SS      in   407.8           409.6 to 413.5      +1.8 to +5.8  22.4               66.5
SS      out  407.8           407.5 to 411.2      -0.3 to +3.5  127.6              100.3
FF      in   247.4           247.2 to 250.1      -0.2 to +2.7  164.2              19.2
FF      out  247.4           245.7 to 248.8      -1.7 to +1.4  227.5              47.7
======  ===  ==============  ==================  ============  =================  =========

SRAM clock pins
---------------

The SRAM clock pins stand about 50 ps ahead of the flops around them at SS by design. The table gives the
clock at each pin, its offset from the flops that drive and receive it, and the hold and setup slack on
the SRAM inputs and outputs, in ps.

===================================  ========  =========  =========  ==========  ===========  ===========  ============
SRAM                                 clock SS  offset SS  offset FF  in hold FF  in setup SS  out hold FF  out setup SS
===================================  ========  =========  =========  ==========  ===========  ===========  ============
u_slice0/u_bank0/u_ram               358.6     +52.0      +33.2      13.9        59.2         168.0        546.0
u_slice0/u_bank1/u_ram               352.4     +58.1      +36.6      15.5        45.8         165.7        554.7
u_slice0/u_bank2/u_ram               350.6     +60.0      +38.1      32.5        36.2         169.9        559.4
u_slice0/u_bank3/u_ram               362.1     +48.5      +31.6      23.7        48.9         176.1        544.9
u_slice0/u_sample_count/u_qcnt/u_rf  355.7     +52.3      +33.6      16.0        452.1        148.3        614.7
u_slice1/u_bank0/u_ram               360.5     +52.0      +33.2      13.9        59.2         168.0        546.0
u_slice1/u_bank1/u_ram               354.4     +58.1      +36.6      15.5        45.8         165.7        554.7
u_slice1/u_bank2/u_ram               352.6     +60.0      +38.1      32.5        36.2         169.9        559.4
u_slice1/u_bank3/u_ram               364.0     +48.5      +31.6      23.7        48.9         176.1        544.9
u_slice1/u_sample_count/u_qcnt/u_rf  357.6     +52.3      +33.6      16.0        452.1        148.3        614.7
u_slice2/u_bank0/u_ram               358.2     +52.0      +33.2      13.9        59.2         168.0        546.0
u_slice2/u_bank1/u_ram               352.1     +58.1      +36.6      15.5        45.8         165.7        554.7
u_slice2/u_bank2/u_ram               350.3     +60.0      +38.1      32.5        36.2         169.9        559.4
u_slice2/u_bank3/u_ram               361.7     +48.5      +31.6      23.7        48.9         176.1        544.9
u_slice2/u_sample_count/u_qcnt/u_rf  355.3     +52.3      +33.6      16.0        452.1        148.3        614.7
u_slice3/u_bank0/u_ram               360.4     +52.0      +33.2      13.9        59.2         168.0        546.0
u_slice3/u_bank1/u_ram               354.2     +58.1      +36.6      15.5        45.8         165.7        554.7
u_slice3/u_bank2/u_ram               352.4     +60.0      +38.1      32.5        36.2         169.9        559.4
u_slice3/u_bank3/u_ram               363.9     +48.5      +31.6      23.7        48.9         176.1        544.9
u_slice3/u_sample_count/u_qcnt/u_rf  357.5     +52.3      +33.6      16.0        452.1        148.3        614.7
===================================  ========  =========  =========  ==========  ===========  ===========  ============

Pipelines
---------

The worst setup slack at SS of each step of the request-to-verdict pipeline (8 cycles, SRAM read
included) and of the 40-bit counter add with its bypass, in ps.

========  ======================  ==========  =================================================  ====================================================
pipeline  step                    setup (ps)  start                                              end
========  ======================  ==========  =================================================  ====================================================
cull      port to E0              48.0        cc_req_data[12]                                    u_cull_fanout/cull_data[12]$_DFF_P_/D
cull      E0 to E1                388.5       u_cull_fanout/cull_data[34]$_DFF_P_                u_slice3/request_tx0[4]$_DFF_P_/D
cull      E1 to E2                91.1        u_slice1/request_ty0[1]$_DFF_P_                    u_slice1/u_bank2/u_ram/we_in
cull      E2 to E3 bank read      544.9       u_slice0/u_bank3/u_ram                             u_slice0/g_lane[7].u_cull_lane/bound[15]$_DFFE_PP_/D
cull      E2 to E3 pass register  130.2       u_slice0/u_cull_in/pass_word[1]$_DFFE_PP_          u_slice0/g_lane[4].u_cull_lane/bound[0]$_DFFE_PP_/D
cull      E3 to E4                228.9       u_slice0/u_slice_verdict/test_greater$_DFFE_PP_    u_slice0/u_slice_verdict/sv_data[5]$_DFFE_PP_/D
cull      E4 to E5                555.4       u_slice1/u_slice_verdict/sv_valid$_SDFF_PN0_       u_cull_merge/slice1_verdict_valid$_SDFF_PN0_/D
cull      E5 to E6                103.4       u_cull_merge/slice1_verdict[4]$_DFF_P_             u_cull_merge/cc_vrd_data[6]$_DFFE_PP_/D
cull      E6 to port              172.5       u_cull_merge/cc_vrd_valid$_SDFFE_PN0P_             cc_vrd_valid
counter   C0 to read port         452.1       u_slice0/u_sample_count/pending_slot[1]$_DFFE_PP_  u_slice0/u_sample_count/u_qcnt/u_rf/raddr_in[1]
counter   C1 read to C2           614.7       u_slice0/u_sample_count/u_qcnt/u_rf                u_slice0/u_sample_count/add_operand[20]$_SDFF_PP0_/D
counter   C3 bypass to C2         657.1       u_slice0/u_sample_count/write_count[12]$_DFF_P_    u_slice0/u_sample_count/add_operand[12]$_SDFF_PP0_/D
counter   C2 add to C3            261.4       u_slice0/u_sample_count/add_chain$_DFF_P_          u_slice0/u_sample_count/write_count[35]$_DFF_P_/D
counter   C3 to write port        641.5       u_slice0/u_sample_count/write_slot[3]$_DFF_P_      u_slice0/u_sample_count/u_qcnt/u_rf/waddr_in[3]
========  ======================  ==========  =================================================  ====================================================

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
measured from the M9 points. Drop above those points belongs to the chip. Release run R3 measured:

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

Configuration and the front end
-------------------------------

Software sees ``speculate_disable`` in bit 2 of register 0x0 (*Interface and behaviour*, section
Configuration registers), which a driver writes as 0 to keep speculation on. The front end must take
``fe_`` without waiting for ``qr_`` or ``cmd_``, hold up to 34 draws culled speculatively, and be reset
with the cluster, and a driver turns culling off around a change of compare direction (*Interface and
behaviour*, sections Front-end link, Configuration registers and Reset). The shift SDC times ``scan_en``
at the shift budget of its level, 4,000 ps outside the top and 4,500 ps outside a slice, and the SRAMs'
setup and hold checks carry a 10% guard in every SDC, because their Liberty is typical only.
