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
	@echo "       cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-global-place cluster-place"
	@echo "       ci-flow"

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
	$(STAGE) $(SLICE)/synth.v $(SLICE)/synth.log $(SLICE_RTL) flow/synthesis.mk flow/slice/config.mk $(SLICE_SDC) -- \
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

slice-place: slice-global-place
	$(STAGE) $(SLICE)/6_place.odb $(SLICE)/6_place.log \
	  $(SLICE)/5_global_place.odb $(SLICE_SDC) flow/libraries.tcl flow/detail_place.tcl flow/layout_image.py -- \
	  $(call tcl_stage,ocu_slice,$(SLICE_PLACE),flow/detail_place.tcl)

# the views come from the placed slice until the slice is routed; each corner gets its own session
SLICE_VIEWS := $(SLICE)/views/ocu_slice.lef $(foreach corner,SS TT FF,$(SLICE)/views/ocu_slice_$(corner).lib)

slice-views: slice-place
	$(STAGE) $(SLICE)/views/ocu_slice.lef $(SLICE)/views/lef.log \
	  $(SLICE)/6_place.odb flow/libraries.tcl flow/views.tcl -- \
	  $(call tcl_stage,ocu_slice,FLOW_SDC=$(SLICE_SDC) FLOW_VIEW=lef,flow/views.tcl)
	for corner in SS TT FF; do \
	  $(STAGE) $(SLICE)/views/ocu_slice_$$corner.lib $(SLICE)/views/$$corner.log \
	    $(SLICE)/6_place.odb $(SLICE_SDC) flow/libraries.tcl flow/views.tcl -- \
	    $(call tcl_stage,ocu_slice,FLOW_SDC=$(SLICE_SDC) FLOW_VIEW=$$corner,flow/views.tcl) || exit 1; \
	done

# cluster flow

CLUSTER := $(FLOW_BUILD)/ocu_cluster
CLUSTER_SDC := constraints/ocu_cluster_func.sdc
CLUSTER_PLACE := FLOW_SDC=$(CLUSTER_SDC) FLOW_LAYERS=M2-M7 FLOW_DENSITY=0.62 FLOW_HALO=1.0 FLOW_BLOCKS=ocu_slice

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

cluster-scan: cluster-pdn
	$(STAGE) $(CLUSTER)/4_scan.odb $(CLUSTER)/4_scan.log \
	  $(CLUSTER)/3_pdn.odb $(SLICE_VIEWS) flow/libraries.tcl flow/scan_swap.tcl -- \
	  $(call tcl_stage,ocu_cluster,FLOW_BLOCKS=ocu_slice,flow/scan_swap.tcl)

cluster-global-place: cluster-scan
	$(STAGE) $(CLUSTER)/5_global_place.odb $(CLUSTER)/5_global_place.log \
	  $(CLUSTER)/4_scan.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/libraries.tcl flow/global_place.tcl -- \
	  $(call tcl_stage,ocu_cluster,$(CLUSTER_PLACE),flow/global_place.tcl)

cluster-place: cluster-global-place
	$(STAGE) $(CLUSTER)/6_place.odb $(CLUSTER)/6_place.log \
	  $(CLUSTER)/5_global_place.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/libraries.tcl flow/detail_place.tcl flow/layout_image.py -- \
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
