# tools and sources

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE FLOW_HOME

design_files = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
SLICE_RTL ?= $(call design_files,designs/ocu_slice.json)
CLUSTER_RTL ?= $(call design_files,design.json)

.PHONY: help
help:
	@echo "flow:  slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-place slice-views"
	@echo "       cluster-synth cluster-floorplan cluster-pdn cluster-grid-ir cluster-scan cluster-global-place cluster-place"
	@echo "       slice-cts slice-global-route slice-route slice-final slice-gds slice-handoff"
	@echo "       cluster-cts cluster-global-route cluster-route cluster-eco cluster-final cluster-gds images"
	@echo "scan:  slice-stitch cluster-stitch scan-sim scan-sim-fault check-floorplan check-floorplan-fault"
	@echo "own:   measure measure-faults flat-timing clock-report measure-tables cell-shares reset-sim (each with -fault)"
	@echo "ci:    ci ci-function ci-flow ci-early slice-placed-views"
	@echo "all:   signoff (both levels from the sources, the sign-off command in full, the own checks)"
	@echo "views: handoff handoff-files handoff-manifest-fault (both levels' final views in build/handoff, HANDOFF_FLOW for another run)"
	@echo "model: model model-seeds"

# flow settings

# each flow run is pinned to this many threads; two runs side by side need FLOW_THREADS=3
FLOW_THREADS ?= 6
FLOW_BUILD ?= build/flow
STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs synthesis only. The platform overwrites DONT_USE_CELLS, so the command line gives it.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	PROJECT_DIR=$(CURDIR) \
	RTL_FILES="$(addprefix $(CURDIR)/,$(2))" \
	WORK_HOME=$(CURDIR)/$(3)/orfs \
	RESULTS_DIR=$(CURDIR)/$(3)/orfs/results \
	LOG_DIR=$(CURDIR)/$(3)/orfs/logs \
	REPORTS_DIR=$(CURDIR)/$(3)/orfs/reports \
	OBJECTS_DIR=$(CURDIR)/$(3)/orfs/objects \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

# ORFS decides by file dates, so its synthesis is cleaned first whenever the stage runs
synthesize = sh -c '$(call orfs,$(1),$(2),$(3)) clean_synth && \
	$(call orfs,$(1),$(2),$(3)) $(CURDIR)/$(3)/orfs/results/1_2_yosys.v && \
	cp $(3)/orfs/results/1_2_yosys.v $(3)/synth.v && \
	cp $(3)/orfs/reports/synth_stat.txt $(3)/synth_stat.txt'

tcl_stage = env FLOW_BUILD=$(FLOW_BUILD) FLOW_DESIGN=$(1) DONT_USE="$(DONT_USE)" $(2) $(OPENROAD) $(3)

# slice flow

SLICE := $(FLOW_BUILD)/ocu_slice
SLICE_SDC := constraints/ocu_slice_func.sdc
SLICE_PLACE := FLOW_SDC=$(SLICE_SDC) FLOW_LAYERS=M2-M6 FLOW_DENSITY=0.62 FLOW_HALO=2.0

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-place slice-views

slice-synth:
	$(STAGE) $(SLICE)/synth.v $(SLICE)/synth.log $(SLICE_RTL) flow/synthesis.mk flow/slice/config.mk flow/slice/canonicalize.tcl $(SLICE_SDC) -- \
	  $(call synthesize,slice,$(SLICE_RTL),$(SLICE))

slice-floorplan: slice-synth
	$(STAGE) $(SLICE)/2_floorplan.odb $(SLICE)/2_floorplan.log \
	  $(SLICE)/synth.v flow/libraries.tcl flow/slice/floorplan.tcl -- \
	  $(call tcl_stage,ocu_slice,,flow/slice/floorplan.tcl)

slice-pdn: slice-floorplan
	$(STAGE) $(SLICE)/3_pdn.odb $(SLICE)/3_pdn.log \
	  $(SLICE)/2_floorplan.odb flow/libraries.tcl flow/slice/pdn.tcl -- \
	  $(call tcl_stage,ocu_slice,,flow/slice/pdn.tcl)

slice-scan: slice-pdn
	$(STAGE) $(SLICE)/4_scan.odb $(SLICE)/4_scan.log \
	  $(SLICE)/3_pdn.odb flow/libraries.tcl flow/scan_swap.tcl -- \
	  $(call tcl_stage,ocu_slice,,flow/scan_swap.tcl)

slice-global-place: slice-scan
	$(STAGE) $(SLICE)/5_global_place.odb $(SLICE)/5_global_place.log \
	  $(SLICE)/4_scan.odb $(SLICE_SDC) flow/libraries.tcl flow/global_place.tcl -- \
	  $(call tcl_stage,ocu_slice,$(SLICE_PLACE),flow/global_place.tcl)

slice-place: slice-stitch
	$(STAGE) $(SLICE)/6_place.odb $(SLICE)/6_place.log \
	  $(SLICE)/5_scan_stitch.odb $(SLICE_SDC) flow/libraries.tcl flow/detail_place.tcl flow/layout_image.py -- \
	  $(call tcl_stage,ocu_slice,$(SLICE_PLACE),flow/detail_place.tcl)

# The top is built on the routed slice's hand-off views (slice-handoff below). CI builds it on views
# of the placed slice instead, kept in a folder of their own. Only the command line can set the
# source (SLICE_VIEW_SOURCE=placed), so that a stray environment variable never puts the full flow
# on placed views.
SLICE_VIEW_SOURCE = routed
SLICE_PLACED_VIEWS := $(SLICE)/placed_views
ifeq ($(SLICE_VIEW_SOURCE),placed)
SLICE_VIEW_DIR := $(SLICE_PLACED_VIEWS)
else ifeq ($(SLICE_VIEW_SOURCE),routed)
SLICE_VIEW_DIR := $(SLICE)/views
else
$(error SLICE_VIEW_SOURCE is $(SLICE_VIEW_SOURCE), not routed or placed)
endif
SLICE_VIEWS := $(SLICE_VIEW_DIR)/ocu_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEW_DIR)/ocu_slice_$(corner).lib)

# folder that flow/libraries.tcl reads the views from
export FLOW_BLOCK_VIEWS := $(notdir $(SLICE_VIEW_DIR))

.PHONY: slice-placed-views
slice-views: $(if $(filter placed,$(SLICE_VIEW_SOURCE)),slice-placed-views,slice-handoff)

# views of the placed slice with estimated parasitics, each corner in its own session
slice-placed-views: slice-place
	$(STAGE) $(SLICE_PLACED_VIEWS)/ocu_slice.lef $(SLICE_PLACED_VIEWS)/lef.log \
	  $(SLICE)/6_place.odb flow/libraries.tcl flow/views.tcl -- \
	  $(call tcl_stage,ocu_slice,FLOW_SDC=$(SLICE_SDC) FLOW_VIEW=lef FLOW_VIEW_DB=$(SLICE)/6_place.odb FLOW_VIEW_DIR=$(SLICE_PLACED_VIEWS),flow/views.tcl)
	for corner in SS TT FF; do \
	  $(STAGE) $(SLICE_PLACED_VIEWS)/ocu_slice_$$corner.lib $(SLICE_PLACED_VIEWS)/$$corner.log \
	    $(SLICE)/6_place.odb $(SLICE_SDC) flow/libraries.tcl flow/views.tcl -- \
	    $(call tcl_stage,ocu_slice,FLOW_SDC=$(SLICE_SDC) FLOW_VIEW=$$corner FLOW_VIEW_DB=$(SLICE)/6_place.odb FLOW_VIEW_DIR=$(SLICE_PLACED_VIEWS),flow/views.tcl) || exit 1; \
	done

# cluster flow

CLUSTER := $(FLOW_BUILD)/ocu_cluster
CLUSTER_SDC := constraints/ocu_cluster_func.sdc
CLUSTER_PLACE := FLOW_SDC=$(CLUSTER_SDC) FLOW_LAYERS=M2-M7 FLOW_DENSITY=0.62 FLOW_HALO=1.0 FLOW_BLOCKS=ocu_slice \
  FLOW_SLEW_MARGIN=20 FLOW_PLACE_EDITS=flow/cluster/place_boundary.tcl

.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-global-place cluster-place

cluster-synth:
	$(STAGE) $(CLUSTER)/synth.v $(CLUSTER)/synth.log $(CLUSTER_RTL) flow/synthesis.mk flow/cluster/config.mk flow/cluster/canonicalize.tcl $(CLUSTER_SDC) -- \
	  $(call synthesize,cluster,$(CLUSTER_RTL),$(CLUSTER))

cluster-floorplan: cluster-synth slice-views
	$(STAGE) $(CLUSTER)/2_floorplan.odb $(CLUSTER)/2_floorplan.log \
	  $(CLUSTER)/synth.v $(SLICE_VIEWS) flow/libraries.tcl flow/cluster/floorplan.tcl -- \
	  $(call tcl_stage,ocu_cluster,FLOW_BLOCKS=ocu_slice,flow/cluster/floorplan.tcl)

cluster-pdn: cluster-floorplan
	$(STAGE) $(CLUSTER)/3_pdn.odb $(CLUSTER)/3_pdn.log \
	  $(CLUSTER)/2_floorplan.odb $(SLICE_VIEWS) flow/libraries.tcl flow/cluster/pdn.tcl -- \
	  $(call tcl_stage,ocu_cluster,FLOW_BLOCKS=ocu_slice,flow/cluster/pdn.tcl)

# Static drop of the top's grid alone, before placement, with each slice at its measured power: as
# built and with the upper layers made nearly ideal in turn, which shows the share of each layer.
# A flow analysis for designing the grid; the sign-off command's IR check is the figure that counts.
CLUSTER_GRID_SLICE_MW ?= 41.9
CLUSTER_GRID_IR := $(CLUSTER)/reports/grid_ir
grid_ir = env IR_DATABASE=$(CLUSTER)/3_pdn.odb IR_NET=$(1) IR_IDEAL="$(2)" IR_SLICE_MW=$(CLUSTER_GRID_SLICE_MW) \
	IR_SPINE_MW=0 IR_OUT=$(CLUSTER_GRID_IR)/$(1)_$(3).txt $(OPENROAD) flow/cluster/ir_layers.tcl > $(CLUSTER_GRID_IR)/$(1)_$(3).log 2>&1

.PHONY: cluster-grid-ir
cluster-grid-ir: cluster-pdn
	mkdir -p $(CLUSTER_GRID_IR)
	for net in VDD VSS; do \
	  $(call grid_ir,$${net},,built) && \
	  $(call grid_ir,$${net},M9 V8,m9) && \
	  $(call grid_ir,$${net},M9 V8 M8 V7,m8) && \
	  $(call grid_ir,$${net},M9 V8 M8 V7 M7 V6,m7) || exit 1; \
	done
	cat $(addprefix $(CLUSTER_GRID_IR)/,VDD_built.txt VDD_m9.txt VDD_m8.txt VDD_m7.txt VSS_built.txt VSS_m9.txt VSS_m8.txt VSS_m7.txt) \
	  | tee $(CLUSTER)/reports/grid_ir.txt

cluster-scan: cluster-pdn
	$(STAGE) $(CLUSTER)/4_scan.odb $(CLUSTER)/4_scan.log \
	  $(CLUSTER)/3_pdn.odb $(SLICE_VIEWS) flow/libraries.tcl flow/scan_swap.tcl -- \
	  $(call tcl_stage,ocu_cluster,FLOW_BLOCKS=ocu_slice,flow/scan_swap.tcl)

cluster-global-place: cluster-scan
	$(STAGE) $(CLUSTER)/5_global_place.odb $(CLUSTER)/5_global_place.log \
	  $(CLUSTER)/4_scan.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/libraries.tcl flow/global_place.tcl -- \
	  $(call tcl_stage,ocu_cluster,$(CLUSTER_PLACE),flow/global_place.tcl)

cluster-place: cluster-stitch
	$(STAGE) $(CLUSTER)/6_place.odb $(CLUSTER)/6_place.log \
	  $(CLUSTER)/5_scan_stitch.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/libraries.tcl flow/detail_place.tcl flow/layout_image.py \
	  flow/cluster/boundary.tcl flow/cluster/place_boundary.tcl -- \
	  $(call tcl_stage,ocu_cluster,$(CLUSTER_PLACE),flow/detail_place.tcl)

# continuous integration

# the slice through global placement; ci_checks.tcl fails on an unconstrained endpoint, an SDC
# object that matches nothing, an illegal macro or an unconnected supply
.PHONY: ci-flow
ci-flow: slice-global-place
	$(call tcl_stage,ocu_slice,$(SLICE_PLACE),flow/ci_checks.tcl) 2>&1 | tee $(SLICE)/ci_checks.log

# protocol models, run outside CI

.PHONY: model model-seeds
model:
	$(MAKE) --no-print-directory -C model/murphi model

model-seeds:
	$(MAKE) --no-print-directory -C model/murphi model-seeds

# scan

SCAN := build/scan
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIBERTY)/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
SCAN_MODELS := $(SCAN)/cells.v scripts/scan_cells.v macros/fakeram_256x64.v macros/fakeregfile_64x64.v
SCAN_SIM := iverilog -g2012
flops = $$(grep -c '^ *SDFH' $(1))

.PHONY: slice-stitch cluster-stitch scan-cells scan-netlists scan-sim scan-sim-fault check-floorplan check-floorplan-fault

# chains are stitched by placement after global placement, and the shift constraints checked on them
slice-stitch: slice-global-place
	$(STAGE) $(SLICE)/5_scan_stitch.odb $(SLICE)/5_scan_stitch.log \
	  $(SLICE)/5_global_place.odb constraints/ocu_slice_shift.sdc flow/libraries.tcl flow/scan_stitch.tcl -- \
	  $(call tcl_stage,ocu_slice,FLOW_SHIFT_SDC=constraints/ocu_slice_shift.sdc,flow/scan_stitch.tcl)

cluster-stitch: cluster-global-place
	$(STAGE) $(CLUSTER)/5_scan_stitch.odb $(CLUSTER)/5_scan_stitch.log \
	  $(CLUSTER)/5_global_place.odb $(SLICE_VIEWS) constraints/ocu_cluster_shift.sdc flow/libraries.tcl flow/scan_stitch.tcl -- \
	  $(call tcl_stage,ocu_cluster,FLOW_BLOCKS=ocu_slice FLOW_SHIFT_SDC=constraints/ocu_cluster_shift.sdc,flow/scan_stitch.tcl)

# shift simulation of the final netlists, with cell models made from the kit's Liberty
scan-cells:
	$(STAGE) $(SCAN)/cells.v $(SCAN)/cells.log $(SCAN_LIBERTY) -- \
	  yosys -q -p 'read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(SCAN)/cells.v'

# the final (routed) netlists of both levels, with the hold buffers on the scan paths
SCAN_SLICE_DB ?= $(SLICE)/final.odb
SCAN_CLUSTER_DB ?= $(CLUSTER)/final.odb

scan-netlists: slice-final cluster-final
	$(STAGE) $(SCAN)/ocu_slice.v $(SCAN)/ocu_slice_netlist.log $(SCAN_SLICE_DB) flow/libraries.tcl scripts/scan_netlist.tcl -- \
	  env SCAN_DATABASE=$(SCAN_SLICE_DB) SCAN_NETLIST=$(SCAN)/ocu_slice.v $(OPENROAD) scripts/scan_netlist.tcl
	$(STAGE) $(SCAN)/ocu_cluster.v $(SCAN)/ocu_cluster_netlist.log $(SCAN_CLUSTER_DB) $(SLICE_VIEWS) flow/libraries.tcl scripts/scan_netlist.tcl -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_BLOCKS=ocu_slice SCAN_DATABASE=$(SCAN_CLUSTER_DB) SCAN_NETLIST=$(SCAN)/ocu_cluster.v $(OPENROAD) scripts/scan_netlist.tcl

scan-sim: scan-netlists scan-cells
	$(SCAN_SIM) -DDESIGN=ocu_slice -Pscan_shift_tb.CHAINS=4 -o $(SCAN)/slice.vvp \
	  scripts/scan_shift_tb.sv $(SCAN)/ocu_slice.v $(SCAN_MODELS)
	vvp -n $(SCAN)/slice.vvp +slice_flops=$(call flops,$(SCAN)/ocu_slice.v) | tee $(SCAN)/slice_sim.log
	$(SCAN_SIM) -DDESIGN=ocu_cluster -Pscan_shift_tb.CHAINS=20 -o $(SCAN)/cluster.vvp \
	  scripts/scan_shift_tb.sv $(SCAN)/ocu_cluster.v $(SCAN)/ocu_slice.v $(SCAN_MODELS)
	vvp -n $(SCAN)/cluster.vvp +spine_flops=$(call flops,$(SCAN)/ocu_cluster.v) +slice_flops=$(call flops,$(SCAN)/ocu_slice.v) \
	  | tee $(SCAN)/cluster_sim.log

# two flops of the slice trade scan inputs, and the simulation must report the broken chains
scan-sim-fault: scan-netlists scan-cells
	mkdir -p $(SCAN)/fault
	env SCAN_DATABASE=$(SCAN_SLICE_DB) SCAN_NETLIST=$(SCAN)/fault/ocu_slice.v \
	  $(OPENROAD) tests/cases/scan_swap_si.tcl
	$(SCAN_SIM) -DDESIGN=ocu_slice -Pscan_shift_tb.CHAINS=4 -o $(SCAN)/fault/slice.vvp \
	  scripts/scan_shift_tb.sv $(SCAN)/fault/ocu_slice.v $(SCAN_MODELS)
	! vvp -n $(SCAN)/fault/slice.vvp +slice_flops=$(call flops,$(SCAN)/fault/ocu_slice.v) > $(SCAN)/fault/slice_sim.log
	grep 'SCAN FAIL' $(SCAN)/fault/slice_sim.log
	@echo "scan-sim-fault: the broken chains were reported"

# floorplan, pins, macros, chains and layers of the placed levels against the specification
CHECK_CLUSTER_DB ?= $(CLUSTER)/6_place.odb
check_floorplan = env CHECK_SLICE_FLOORPLAN=$(SLICE)/4_scan.odb CHECK_SLICE=$(1) CHECK_CLUSTER=$(CHECK_CLUSTER_DB) \
	CHECK_SLICE_SETTINGS="$(SLICE_PLACE) $(SLICE_ROUTE)" CHECK_CLUSTER_SETTINGS="$(CLUSTER_PLACE)" \
	openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan: slice-place cluster-place
	mkdir -p $(SCAN)
	$(call check_floorplan,$(SLICE)/6_place.odb) 2>&1 | tee $(SCAN)/check_floorplan.log

# the west column's north bank turned R0 in a copy of the placed slice must fail the check
check-floorplan-fault: slice-place cluster-place
	mkdir -p $(SCAN)/fault
	env CHECK_SLICE=$(SLICE)/6_place.odb FAULT_DATABASE=$(SCAN)/fault/ocu_slice_bank_r0.odb \
	  openroad -exit -no_init -threads 1 tests/cases/floorplan_bank_r0.tcl
	! $(call check_floorplan,$(SCAN)/fault/ocu_slice_bank_r0.odb) > $(SCAN)/fault/check_floorplan.log 2>&1
	grep 'CHECK FAIL ocu_slice: bank u_bank0/u_ram is R0' $(SCAN)/fault/check_floorplan.log
	@echo "check-floorplan-fault: the turned bank was reported"

# clock tree and routing

SLICE_ROUTE := FLOW_SDC=$(SLICE_SDC) FLOW_LAYERS=M2-M6 FLOW_HALO=2.0
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SLICE_HANDOFF := $(SLICE)/views

.PHONY: slice-cts slice-global-route slice-route slice-final slice-gds slice-handoff

slice-cts: slice-place
	$(STAGE) $(SLICE)/7_cts.odb $(SLICE)/7_cts.log \
	  $(SLICE)/6_place.odb $(SLICE_SDC) flow/libraries.tcl flow/clock_tree.tcl flow/stage_report.tcl flow/cts.tcl -- \
	  $(call tcl_stage,ocu_slice,$(SLICE_ROUTE),flow/cts.tcl)

slice-global-route: slice-cts
	$(STAGE) $(SLICE)/8_global_route.odb $(SLICE)/8_global_route.log \
	  $(SLICE)/7_cts.odb $(SLICE_SDC) flow/libraries.tcl flow/stage_report.tcl flow/global_route.tcl -- \
	  $(call tcl_stage,ocu_slice,$(SLICE_ROUTE),flow/global_route.tcl)

slice-route: slice-global-route
	$(STAGE) $(SLICE)/9_route.odb $(SLICE)/9_route.log \
	  $(SLICE)/8_global_route.odb $(SLICE_SDC) flow/libraries.tcl flow/stage_report.tcl flow/detail_route.tcl -- \
	  $(call tcl_stage,ocu_slice,$(SLICE_ROUTE),flow/detail_route.tcl)

slice-final: slice-route
	$(STAGE) $(SLICE)/final.odb $(SLICE)/final.log \
	  $(SLICE)/9_route.odb $(SLICE_SDC) flow/libraries.tcl flow/stage_report.tcl flow/finish.tcl -- \
	  $(call tcl_stage,ocu_slice,$(SLICE_ROUTE),flow/finish.tcl)

# KLayout finds the LEFs of its technology file relative to the DEF's folder. The SRAMs have no
# layout and stream as empty cells.
slice-gds: slice-final
	$(STAGE) $(SLICE)/final.gds $(SLICE)/gds.log $(SLICE)/final.def $(SLICE_LEFS) $(CELL_GDS) -- \
	  sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      --output $(SLICE)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE) && \
	    env GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=ocu_slice -rd in_def=$(SLICE)/final.def \
	      -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(SLICE)/klayout.lyt \
	      -rd out_file=$(SLICE)/final.gds -r $(FLOW_HOME)/util/def2stream.py'

# hand-off views from the routed slice, each corner in its own session; the top reads them
slice-handoff: slice-final slice-gds
	$(STAGE) $(SLICE_HANDOFF)/ocu_slice.lef $(SLICE_HANDOFF)/lef.log \
	  $(SLICE)/final.odb flow/libraries.tcl flow/views.tcl -- \
	  $(call tcl_stage,ocu_slice,FLOW_SDC=$(SLICE_SDC) FLOW_VIEW=lef FLOW_VIEW_DB=$(SLICE)/final.odb FLOW_VIEW_DIR=$(SLICE_HANDOFF),flow/views.tcl)
	for corner in SS TT FF; do \
	  $(STAGE) $(SLICE_HANDOFF)/ocu_slice_$$corner.lib $(SLICE_HANDOFF)/$$corner.log \
	    $(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_SDC) flow/libraries.tcl flow/views.tcl -- \
	    $(call tcl_stage,ocu_slice,FLOW_SDC=$(SLICE_SDC) FLOW_VIEW=$$corner FLOW_VIEW_DB=$(SLICE)/final.odb FLOW_VIEW_DIR=$(SLICE_HANDOFF),flow/views.tcl) || exit 1; \
	done

# The top's clock tree, routing and GDS on the routed slice's views. The spine's leaf trees are padded
# up to the slice clock pins' mean arrival plus FLOW_SLICE_LATENCY, the slice registers' insertion
# from their clock pin as flat timing sees it. The first full pass measured 236.3 ps flat against the
# slice's own 248.2 ps, and spine registers 4 ps later after routing than the tree stage estimated,
# so the figure is the slice's own mean at SS (250.2 ps in its last run) less 11.9 and 4 ps.
SLICE_LATENCY_SS ?= 234
# The slice-branch taps (registers that capture rc_count and sv_data at the pins) are aimed one pad
# step ahead of that: run E1 had them 11 ps after the slice registers at SS, and the slice's minimum
# output delay budget (0 ps) then missed by 9.7 ps outside the slice.
CLUSTER_BOUNDARY_LEAD ?= 22
CLUSTER_ROUTE := FLOW_SDC=$(CLUSTER_SDC) FLOW_LAYERS=M2-M7 FLOW_HALO=1.0 FLOW_BLOCKS=ocu_slice FLOW_ROUTE_SLEW_MARGIN=25
CLUSTER_LEFS := $(SLICE_LEFS) $(SLICE)/views/ocu_slice.lef

.PHONY: cluster-cts cluster-global-route cluster-route cluster-eco cluster-final cluster-gds

cluster-cts: cluster-place
	$(STAGE) $(CLUSTER)/7_cts.odb $(CLUSTER)/7_cts.log \
	  $(CLUSTER)/6_place.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/libraries.tcl flow/clock_tree.tcl flow/stage_report.tcl \
	  flow/cluster/boundary.tcl flow/cluster/cts.tcl -- \
	  $(call tcl_stage,ocu_cluster,$(CLUSTER_ROUTE) FLOW_SLICE_LATENCY=$(SLICE_LATENCY_SS) FLOW_BOUNDARY_LEAD=$(CLUSTER_BOUNDARY_LEAD),flow/cluster/cts.tcl)

cluster-global-route: cluster-cts
	$(STAGE) $(CLUSTER)/8_global_route.odb $(CLUSTER)/8_global_route.log \
	  $(CLUSTER)/7_cts.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/libraries.tcl flow/stage_report.tcl flow/global_route.tcl -- \
	  $(call tcl_stage,ocu_cluster,$(CLUSTER_ROUTE) FLOW_MAX_DISPLACEMENT="60 20",flow/global_route.tcl)

cluster-route: cluster-global-route
	$(STAGE) $(CLUSTER)/9_route.odb $(CLUSTER)/9_route.log \
	  $(CLUSTER)/8_global_route.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/libraries.tcl flow/stage_report.tcl flow/detail_route.tcl -- \
	  $(call tcl_stage,ocu_cluster,$(CLUSTER_ROUTE),flow/detail_route.tcl)

# Slew, load and hold repair on the routed top at every corner's parasitics, with only the changed
# nets routed again; the stage copies the routed database when nothing needs repair. The sign-off
# run's extraction is used when CLUSTER_ECO_PARASITICS names its parasitics folder (SS.spef, FF.spef).
CLUSTER_ECO_HOLD_MARGIN ?= 4
CLUSTER_ECO_PARASITICS ?=
CLUSTER_ECO_SPEF := $(if $(CLUSTER_ECO_PARASITICS),$(CLUSTER_ECO_PARASITICS)/SS.spef $(CLUSTER_ECO_PARASITICS)/FF.spef,$(CLUSTER)/9_route.spef)

cluster-eco: cluster-route
	$(STAGE) $(CLUSTER)/9_eco.odb $(CLUSTER)/9_eco.log \
	  $(CLUSTER)/9_route.odb $(CLUSTER_ECO_SPEF) $(SLICE_VIEWS) $(CLUSTER_SDC) flow/libraries.tcl flow/stage_report.tcl flow/eco.tcl flow/layout_check.tcl \
	  flow/eco_route/route.tcl flow/eco_route/route_round.tcl flow/eco_route/region_check.tcl -- \
	  $(call tcl_stage,ocu_cluster,$(CLUSTER_ROUTE) FLOW_ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) FLOW_ECO_PARASITICS=$(CLUSTER_ECO_PARASITICS),flow/eco.tcl)

# The ECO stage stops the chain when its repair leaves layout markers that the routed database did not
# have. Changed nets are routed in rounds with every other wire held (flow/eco_route), since a route
# beside held wires in one session left such markers (ECO stage record).
cluster-final: cluster-eco
	$(STAGE) $(CLUSTER)/final.odb $(CLUSTER)/final.log \
	  $(CLUSTER)/9_eco.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/libraries.tcl flow/stage_report.tcl flow/finish.tcl -- \
	  $(call tcl_stage,ocu_cluster,$(CLUSTER_ROUTE) FLOW_ROUTED=9_eco,flow/finish.tcl)

# the slice streams from its own GDS, whose SRAMs are empty cells
cluster-gds: cluster-final slice-gds
	$(STAGE) $(CLUSTER)/final.gds $(CLUSTER)/gds.log $(CLUSTER)/final.def $(CLUSTER_LEFS) $(CELL_GDS) $(SLICE)/final.gds -- \
	  sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      --output $(CLUSTER)/klayout.lyt --lef-files $(CLUSTER_LEFS) --reference-dir $(CLUSTER) && \
	    env GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=ocu_cluster -rd in_def=$(CLUSTER)/final.def \
	      -rd in_files="$(CELL_GDS) $(SLICE)/final.gds" -rd seal_file= -rd layer_map= -rd tech_file=$(CLUSTER)/klayout.lyt \
	      -rd out_file=$(CLUSTER)/final.gds -r $(FLOW_HOME)/util/def2stream.py'

# pictures of both levels' GDS, as committed in runs/ (ocu_slice_final.png, ocu_cluster_final.png); the
# top is drawn below M7, with V6 to M9 and the outline layers left out, so that the slices' cells show
.PHONY: images
images: slice-gds cluster-gds
	mkdir -p build/images
	$(PYTHON_EXE) flow/gds_image.py $(SLICE)/final.gds build/images/ocu_slice_final.png 500
	$(PYTHON_EXE) flow/gds_image.py $(CLUSTER)/final.gds build/images/ocu_cluster_final.png 500 65,70,75,80,85,88,90,97,98,100,235

# worst-path excerpts of both levels' sign-off runs, as committed in runs/
.PHONY: excerpts
excerpts:
	scripts/path_excerpts.sh $(SIGNOFF_BUILD)/ocu_slice ocu_slice > runs/worst_paths_ocu_slice.txt
	scripts/path_excerpts.sh $(SIGNOFF_BUILD)/ocu_cluster ocu_cluster > runs/worst_paths_ocu_cluster.txt

# hand-off

# Both levels' final databases and views, one folder per level, with a manifest. handoff-files runs no
# flow stage, so HANDOFF_FLOW (a folder laid out like FLOW_BUILD) or the single HANDOFF_* files can
# point it at another run.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_SLICE_DB ?= $(HANDOFF_FLOW)/ocu_slice/final.odb
HANDOFF_SLICE_GDS ?= $(HANDOFF_FLOW)/ocu_slice/final.gds
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_FLOW)/ocu_slice/views
HANDOFF_CLUSTER_DB ?= $(HANDOFF_FLOW)/ocu_cluster/final.odb
HANDOFF_CLUSTER_GDS ?= $(HANDOFF_FLOW)/ocu_cluster/final.gds
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# views.tcl reads the SPEF that the final stage wrote beside the database, so the hand-off takes that one too
HANDOFF_SLICE_SPEF = $(basename $(HANDOFF_SLICE_DB)).spef
HANDOFF_CLUSTER_SPEF = $(basename $(HANDOFF_CLUSTER_DB)).spef
HANDOFF_SLICE_INPUTS = $(HANDOFF_SLICE_VIEWS)/ocu_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/ocu_slice_$(corner).lib)

level_files = $(addprefix $(1)/$(1),.odb .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES := $(call level_files,ocu_slice) $(call level_files,ocu_cluster)

HANDOFF_NOTES = \
	--note "ocu_slice: from $(HANDOFF_SLICE_DB), $(HANDOFF_SLICE_GDS) and $(HANDOFF_SLICE_VIEWS)" \
	--note "ocu_cluster: from $(HANDOFF_CLUSTER_DB) and $(HANDOFF_CLUSTER_GDS)" \
	--note "spef: extracted once per level in the final stage (extract_parasitics with rcx_patterns.rules, the only extraction rules of the ASAP7 platform), so the SS, TT and FF files of a level are the same file" \
	--note "lib: write_timing_model from the routed database and its SPEF, one corner a session, func SDC without the driving cell on the inputs" \
	--note "v: written from the final database with the scan chains, without tap and filler cells" \
	--note "gds: fakeram_256x64 and fakeregfile_64x64 are empty cells" \
	--note "sdc: the port delays are set against the layout's mean clock arrival, which the SDC measures through the sign-off tools' sdc.tcl when it is read"

# netlist of one level: database, name
handoff_netlist = $(STAGE) $(HANDOFF_WORK)/$(2)/$(2).v $(HANDOFF_WORK)/$(2)/netlist.log $(1) flow/netlist.tcl -- \
	$(call tcl_stage,$(2),FLOW_VIEW_DB=$(1) FLOW_NETLIST=$(HANDOFF_WORK)/$(2)/$(2).v,flow/netlist.tcl)

# the top's views read the slice's from FLOW_BUILD/ocu_slice/views, a copy of HANDOFF_SLICE_VIEWS
HANDOFF_CLUSTER_VIEW = FLOW_BUILD=$(HANDOFF_WORK) FLOW_BLOCKS=ocu_slice FLOW_SDC=$(CLUSTER_SDC) \
	FLOW_VIEW_DB=$(HANDOFF_CLUSTER_DB) FLOW_VIEW_DIR=$(HANDOFF_WORK)/ocu_cluster

# database, layout, netlist, parasitics and constraints of one level: name, database, GDS, SPEF
handoff_copy = cp $(2) $(HANDOFF)/$(1)/$(1).odb && \
	cp $(3) $(HANDOFF)/$(1)/$(1).gds && \
	cp $(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).v && \
	for corner in $(HANDOFF_CORNERS); do cp $(4) $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; done && \
	for mode in $(HANDOFF_MODES); do cp constraints/$(1)_$$mode.sdc $(HANDOFF)/$(1)/$(1)_$$mode.sdc || exit 1; done

.PHONY: handoff handoff-files handoff-manifest-fault

handoff: slice-handoff cluster-gds
	$(MAKE) --no-print-directory handoff-files

handoff-files:
	rm -rf $(HANDOFF)/ocu_slice $(HANDOFF)/ocu_cluster $(HANDOFF)/manifest.txt
	mkdir -p $(HANDOFF)/ocu_slice $(HANDOFF)/ocu_cluster $(HANDOFF_WORK)/ocu_slice/views
	cp $(HANDOFF_SLICE_INPUTS) $(HANDOFF_WORK)/ocu_slice/views/
	$(call handoff_netlist,$(HANDOFF_SLICE_DB),ocu_slice)
	$(call handoff_netlist,$(HANDOFF_CLUSTER_DB),ocu_cluster)
	$(STAGE) $(HANDOFF_WORK)/ocu_cluster/ocu_cluster.lef $(HANDOFF_WORK)/ocu_cluster/lef.log \
	  $(HANDOFF_CLUSTER_DB) $(HANDOFF_SLICE_INPUTS) flow/libraries.tcl flow/views.tcl -- \
	  $(call tcl_stage,ocu_cluster,$(HANDOFF_CLUSTER_VIEW) FLOW_VIEW=lef,flow/views.tcl)
	for corner in $(HANDOFF_CORNERS); do \
	  $(STAGE) $(HANDOFF_WORK)/ocu_cluster/ocu_cluster_$$corner.lib $(HANDOFF_WORK)/ocu_cluster/$$corner.log \
	    $(HANDOFF_CLUSTER_DB) $(HANDOFF_CLUSTER_SPEF) $(HANDOFF_SLICE_INPUTS) $(CLUSTER_SDC) flow/libraries.tcl flow/views.tcl -- \
	    $(call tcl_stage,ocu_cluster,$(HANDOFF_CLUSTER_VIEW) FLOW_VIEW=$$corner,flow/views.tcl) || exit 1; \
	done
	$(call handoff_copy,ocu_slice,$(HANDOFF_SLICE_DB),$(HANDOFF_SLICE_GDS),$(HANDOFF_SLICE_SPEF))
	cp $(HANDOFF_SLICE_INPUTS) $(HANDOFF)/ocu_slice/
	$(call handoff_copy,ocu_cluster,$(HANDOFF_CLUSTER_DB),$(HANDOFF_CLUSTER_GDS),$(HANDOFF_CLUSTER_SPEF))
	cp $(HANDOFF_WORK)/ocu_cluster/ocu_cluster.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ocu_cluster/ocu_cluster_$(corner).lib) \
	  $(HANDOFF)/ocu_cluster/
	$(PYTHON_EXE) scripts/handoff_manifest.py --root $(HANDOFF) --out $(HANDOFF)/manifest.txt $(HANDOFF_NOTES) $(HANDOFF_FILES)

# a folder with one file empty and one missing must fail the manifest and leave none, not even an old one
handoff-manifest-fault:
	rm -rf $(HANDOFF)/fault
	mkdir -p $(HANDOFF)/fault/ocu_slice
	echo "module ocu_slice; endmodule" > $(HANDOFF)/fault/ocu_slice/ocu_slice.v
	touch $(HANDOFF)/fault/ocu_slice/ocu_slice_SS.spef
	echo "left from an earlier run" > $(HANDOFF)/fault/manifest.txt
	! $(PYTHON_EXE) scripts/handoff_manifest.py --root $(HANDOFF)/fault --out $(HANDOFF)/fault/manifest.txt \
	  ocu_slice/ocu_slice.v ocu_slice/ocu_slice_SS.spef ocu_slice/ocu_slice.gds 2> $(HANDOFF)/fault/manifest.log
	grep 'MANIFEST FAIL: ocu_slice/ocu_slice_SS.spef is empty' $(HANDOFF)/fault/manifest.log
	grep 'MANIFEST FAIL: ocu_slice/ocu_slice.gds is missing' $(HANDOFF)/fault/manifest.log
	test ! -e $(HANDOFF)/fault/manifest.txt
	@echo "handoff-manifest-fault: the empty and the missing file were reported"

# continuous integration

CI_BUILD := build/ci
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-early
ci:
	$(MAKE) --no-print-directory SLICE_VIEW_SOURCE=placed ci-function ci-flow check-floorplan check-floorplan-fault \
	  handoff-manifest-fault ci-early

ci-function:
	signoff run signoff/ocu_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_BUILD)/ocu_slice
	signoff run signoff/ocu_cluster.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_BUILD)/ocu_cluster

ci-early: slice-place cluster-place
	signoff run signoff/ocu_slice.toml --early $(SLICE)/6_place.odb -j $(SIGNOFF_CORES) --out $(CI_BUILD)/ocu_slice.early
	signoff run signoff/ocu_cluster.toml --early $(CLUSTER)/6_place.odb -D slice_views=$(SLICE_VIEW_DIR) -j $(SIGNOFF_CORES) \
	  --out $(CI_BUILD)/ocu_cluster.early

# sign-off: both levels rebuilt from the sources, the sign-off command in full on each, then the
# project's own checks. Every step runs; the target fails if any of them failed.
SIGNOFF_BUILD := build/signoff

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory slice-handoff cluster-gds
	status=0; \
	signoff run signoff/ocu_slice.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/ocu_slice || status=1; \
	signoff run signoff/ocu_cluster.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/ocu_cluster || status=1; \
	for check in flat-timing clock-report measure-tables cell-shares reset-sim scan-sim check-floorplan; do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# own measurements

# The checks that the sign-off command leaves to the project. They read the final databases unless
# MEASURE_SLICE_DB and MEASURE_CLUSTER_DB name others, such as the placed ones; parasitics are then
# estimated from placement, and the reports say so.
MEASURE := build/measure
MEASURE_THREADS ?= 3
MEASURE_SLICE_DB ?= $(SLICE)/final.odb
MEASURE_CLUSTER_DB ?= $(CLUSTER)/final.odb
MEASURE_VIEWS := $(MEASURE)/views
MEASURE_SLICE_NETLIST ?= $(MEASURE_VIEWS)/ocu_slice.v
MEASURE_CLUSTER_NETLIST ?= $(MEASURE_VIEWS)/ocu_cluster.v
MEASURE_SLICE_SPEF ?= $(MEASURE_VIEWS)/ocu_slice.spef
MEASURE_CLUSTER_SPEF ?= $(MEASURE_VIEWS)/ocu_cluster.spef
MEASURE_STA := sta -no_init -exit -threads $(MEASURE_THREADS)
MEASURE_ODB := openroad -exit -no_init -threads $(MEASURE_THREADS)
RESET_RTL ?= $(CLUSTER_RTL)
RESET_MODELS := macros/fakeram_256x64.v macros/fakeregfile_64x64.v scripts/scan_cells.v scripts/reset_sim_tb.sv

# netlist, parasitics and notes of one level: database, name, folder
level_views = $(STAGE) $(3)/$(2).v $(3)/$(2).log $(1) flow/libraries.tcl scripts/level_views.tcl -- \
	env MEASURE_DATABASE=$(1) MEASURE_NETLIST=$(3)/$(2).v MEASURE_SPEF=$(3)/$(2).spef MEASURE_SOURCE=$(3)/$(2).source \
	$(MEASURE_ODB) scripts/level_views.tcl

flat_inputs = MEASURE_SLICE_NETLIST=$(MEASURE_SLICE_NETLIST) MEASURE_CLUSTER_NETLIST=$(MEASURE_CLUSTER_NETLIST) \
	MEASURE_SLICE_SPEF=$(MEASURE_SLICE_SPEF) MEASURE_CLUSTER_SPEF=$(MEASURE_CLUSTER_SPEF) \
	MEASURE_SLICE_NOTES=$(MEASURE_VIEWS)/ocu_slice.source MEASURE_CLUSTER_NOTES=$(MEASURE_VIEWS)/ocu_cluster.source

# flat timing of one mode and corner: mode, corner, result file
flat_session = env $(flat_inputs) MEASURE_MODE=$(1) MEASURE_CORNER=$(2) MEASURE_SDC=constraints/ocu_cluster_$(1).sdc \
	MEASURE_SLICE_SDC=constraints/ocu_slice_$(1).sdc MEASURE_OUT=$(3)

clock_session = env $(flat_inputs) MEASURE_MODE=$(1) MEASURE_CORNER=$(2) MEASURE_SDC=constraints/ocu_cluster_$(1).sdc \
	MEASURE_OUT=$(3)

cell_shares = env MEASURE_SLICE_DB=$(1) MEASURE_CLUSTER_DB=$(MEASURE_CLUSTER_DB) MEASURE_OUT=$(2) \
	MEASURE_SLICE_HALO=$(patsubst FLOW_HALO=%,%,$(filter FLOW_HALO=%,$(SLICE_PLACE))) \
	MEASURE_CLUSTER_HALO=$(patsubst FLOW_HALO=%,%,$(filter FLOW_HALO=%,$(CLUSTER_PLACE))) \
	openroad -exit -no_init -threads 1 scripts/cell_shares.tcl

.PHONY: measure measure-faults measure-views measure-fault-views flat-timing flat-timing-fault \
  clock-report clock-report-fault measure-tables measure-tables-fault cell-shares cell-shares-fault \
  reset-sim reset-sim-fault

measure: flat-timing clock-report measure-tables cell-shares reset-sim
measure-faults: flat-timing-fault clock-report-fault measure-tables-fault cell-shares-fault reset-sim-fault

measure-views:
	$(call level_views,$(MEASURE_SLICE_DB),ocu_slice,$(MEASURE_VIEWS))
	$(call level_views,$(MEASURE_CLUSTER_DB),ocu_cluster,$(MEASURE_VIEWS))

# both levels flat at SS and FF in both modes, each in a session of its own
flat-timing: measure-views
	mkdir -p $(MEASURE)/flat
	rm -f $(MEASURE)/flat/*.txt $(MEASURE)/flat_timing.txt
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    result=$(MEASURE)/flat/$${mode}_$$corner.txt; \
	    $(call flat_session,$$mode,$$corner,$$result) $(MEASURE_STA) scripts/flat_timing.tcl \
	      > $(MEASURE)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $$result >> $(MEASURE)/flat_timing.txt || status=1; \
	  done; \
	done; \
	grep -v '^  budget' $(MEASURE)/flat_timing.txt; \
	exit $$status

# Slice 0's cull_valid net loaded twentyfold must fail setup, the slice's input budget, the cull_
# crossing of slice 0 and the cull pipeline's step from E0 to E1. The open flop and bank clock pins
# must be reported as a register without its clock edge and an unclocked SRAM.
flat-timing-fault: measure-views measure-fault-views
	mkdir -p $(MEASURE)/fault
	$(PYTHON_EXE) tests/cases/spef_heavy_net.py $(MEASURE_CLUSTER_SPEF) $(MEASURE)/fault/ocu_cluster_heavy.spef u_slice0:cull_valid 20
	! $(call flat_session,func,SS,$(MEASURE)/fault/flat_func_SS.txt) MEASURE_CLUSTER_SPEF=$(MEASURE)/fault/ocu_cluster_heavy.spef \
	  $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE)/fault/flat_func_SS.log 2>&1
	grep 'FLAT FAIL func SS: setup slack' $(MEASURE)/fault/flat_func_SS.txt
	grep 'FLAT FAIL func SS: u_slice0 cull_valid: in max delay outside the slice' $(MEASURE)/fault/flat_func_SS.txt
	grep 'FLAT FAIL func SS: crossing u_slice0 cull spine to slice: setup slack' $(MEASURE)/fault/flat_func_SS.txt
	grep 'FLAT FAIL func SS: path cull E0 to E1: setup slack' $(MEASURE)/fault/flat_func_SS.txt
	! $(call flat_session,func,FF,$(MEASURE)/fault/flat_func_FF.txt) $(fault_views) \
	  $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE)/fault/flat_func_FF.log 2>&1
	grep -E 'FLAT FAIL func FF: [1-9][0-9]* of [0-9]+ registers see no active clock edge' \
	  $(MEASURE)/fault/flat_func_FF.txt
	grep -E 'FLAT FAIL func FF: sram u_slice0/\S+: clock pin not clocked' $(MEASURE)/fault/flat_func_FF.txt
	@echo "flat-timing-fault: the loaded net and the open clock pins were reported"

# insertion at every slice clock pin, SRAM clock pin and flop of both levels, at SS and FF in both modes
clock-report: measure-views
	mkdir -p $(MEASURE)/clock
	rm -f $(MEASURE)/clock/*.txt $(MEASURE)/clock_report.txt
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    result=$(MEASURE)/clock/$${mode}_$$corner.txt; \
	    $(call clock_session,$$mode,$$corner,$$result) $(MEASURE_STA) scripts/clock_report.tcl \
	      > $(MEASURE)/clock/$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $$result >> $(MEASURE)/clock_report.txt || status=1; \
	  done; \
	done; \
	grep -v '^  pin ' $(MEASURE)/clock_report.txt; \
	exit $$status

# a slice copy with one bank's clock pin and one flop's clock pin left open, for the clock faults
measure-fault-views:
	mkdir -p $(MEASURE)/fault/views
	env MEASURE_DATABASE=$(MEASURE_SLICE_DB) FAULT_DATABASE=$(MEASURE)/fault/ocu_slice_clock_open.odb \
	  $(MEASURE_ODB) tests/cases/clock_pins_open.tcl
	$(call level_views,$(MEASURE)/fault/ocu_slice_clock_open.odb,ocu_slice,$(MEASURE)/fault/views)

fault_views = MEASURE_SLICE_NETLIST=$(MEASURE)/fault/views/ocu_slice.v \
	MEASURE_SLICE_SPEF=$(MEASURE)/fault/views/ocu_slice.spef

# the open bank clock pin must be reported unclocked
clock-report-fault: measure-views measure-fault-views
	! $(call clock_session,func,SS,$(MEASURE)/fault/clock_SS.txt) $(fault_views) \
	  $(MEASURE_STA) scripts/clock_report.tcl > $(MEASURE)/fault/clock_SS.log 2>&1
	grep -E 'CLOCK FAIL func SS: u_slice0/\S+/clk is not clocked' $(MEASURE)/fault/clock_SS.txt
	@echo "clock-report-fault: the open clock pin was reported"

# the tables of flat timing and the clock report for the integration notes and the run records
MEASURE_RUN ?= the run in $(MEASURE)

measure-tables:
	$(PYTHON_EXE) scripts/measure_tables.py $(MEASURE)/flat_timing.txt $(MEASURE)/clock_report.txt "$(MEASURE_RUN)" \
	  > $(MEASURE)/tables.rst.part
	mv $(MEASURE)/tables.rst.part $(MEASURE)/tables.rst
	@echo "measure-tables: $(MEASURE)/tables.rst"

# the reports less slice 2's dr_ crossings, or less slice 3's rc_count budget lines, must leave the tables
# unwritten
measure-tables-fault:
	mkdir -p $(MEASURE)/fault
	grep -v '^  crossing u_slice2 dr ' $(MEASURE)/flat_timing.txt > $(MEASURE)/fault/flat_timing_cut.txt
	! $(PYTHON_EXE) scripts/measure_tables.py $(MEASURE)/fault/flat_timing_cut.txt $(MEASURE)/clock_report.txt fault \
	  > $(MEASURE)/fault/tables.rst 2> $(MEASURE)/fault/tables.log
	grep 'TABLES FAIL: .* 0 crossing lines for u_slice2 dr' $(MEASURE)/fault/tables.log
	grep -v '^  budget u_slice3 rc_count ' $(MEASURE)/flat_timing.txt > $(MEASURE)/fault/flat_timing_budget_cut.txt
	! $(PYTHON_EXE) scripts/measure_tables.py $(MEASURE)/fault/flat_timing_budget_cut.txt $(MEASURE)/clock_report.txt \
	  fault > $(MEASURE)/fault/tables_budget.rst 2> $(MEASURE)/fault/tables_budget.log
	grep 'TABLES FAIL: .* no budget line for u_slice3 rc_count' $(MEASURE)/fault/tables_budget.log
	@echo "measure-tables-fault: the missing crossings and the missing budget lines were reported"

# hold-buffer area, SLVT share and utilization of each level
cell-shares:
	mkdir -p $(MEASURE)
	$(call cell_shares,$(MEASURE_SLICE_DB),$(MEASURE)/cell_shares.txt)

# a slice copy turned SLVT wherever a twin exists, with two buffers named hold ahead of every flop
cell-shares-fault:
	mkdir -p $(MEASURE)/fault
	env MEASURE_DATABASE=$(MEASURE_SLICE_DB) FAULT_DATABASE=$(MEASURE)/fault/ocu_slice_shares.odb \
	  openroad -exit -no_init -threads 1 tests/cases/cell_shares_fault.tcl
	! $(call cell_shares,$(MEASURE)/fault/ocu_slice_shares.odb,$(MEASURE)/fault/cell_shares.txt) \
	  > $(MEASURE)/fault/cell_shares.log 2>&1
	grep 'SHARES FAIL ocu_slice: hold buffers' $(MEASURE)/fault/cell_shares.txt
	grep 'SHARES FAIL ocu_slice: SLVT' $(MEASURE)/fault/cell_shares.txt
	@echo "cell-shares-fault: both shares were reported"

# The four-state simulation of the RTL from power-up through a reset of the minimum length. An RTL
# assertion that fails after the reset fails the check; during it the state is still unknown.
reset_assertions = awk '/^reset released/ { after = 1 } after && /^ERROR:/ { count++ } \
	END { if (count) { print count " RTL assertions failed after the reset"; exit 1 } }' $(1)

reset-sim:
	mkdir -p $(MEASURE)/reset
	iverilog -g2012 -s reset_sim_tb -o $(MEASURE)/reset/reset.vvp $(RESET_RTL) $(RESET_MODELS) 2>&1 \
	  | tee $(MEASURE)/reset/compile.log
	vvp -n $(MEASURE)/reset/reset.vvp | tee $(MEASURE)/reset/sim.log
	$(call reset_assertions,$(MEASURE)/reset/sim.log)

# the credit counters of a copy of the RTL without their reset must leave cc_req_ready unknown
reset-sim-fault:
	rm -rf $(MEASURE)/fault/reset
	mkdir -p $(MEASURE)/fault/reset/rtl
	cp $(RESET_RTL) $(MEASURE)/fault/reset/rtl/
	patch -s -d $(MEASURE)/fault/reset -p0 < tests/cases/reset_credit_fault.patch
	iverilog -g2012 -s reset_sim_tb -o $(MEASURE)/fault/reset/reset.vvp \
	  $(addprefix $(MEASURE)/fault/reset/rtl/,$(notdir $(RESET_RTL))) $(RESET_MODELS) > $(MEASURE)/fault/reset/compile.log 2>&1
	! vvp -n $(MEASURE)/fault/reset/reset.vvp > $(MEASURE)/fault/reset/sim.log
	grep 'RESET FAIL cc_req_ready is x' $(MEASURE)/fault/reset/sim.log
	@echo "reset-sim-fault: the unreset credit counters were reported"
