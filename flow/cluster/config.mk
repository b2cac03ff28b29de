include $(PROJECT_DIR)/flow/synthesis.mk

export DESIGN_NAME = ocu_cluster

export SDC_FILE = $(PROJECT_DIR)/constraints/ocu_cluster_func.sdc

# the slice is hardened on its own and placed from its abstract; its macros are read
# as Liberty cells so that the slice's sources elaborate
export SYNTH_BLACKBOXES = ocu_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/cluster/canonicalize.tcl

export GDS_ALLOW_EMPTY = fake.*
