include $(PROJECT_DIR)/flow/synthesis.mk

export DESIGN_NAME = ocu_slice

export SDC_FILE = $(PROJECT_DIR)/constraints/ocu_slice_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# the register file has no layout, so the merge must accept empty cells
export GDS_ALLOW_EMPTY = fake.*

export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/slice/canonicalize.tcl
