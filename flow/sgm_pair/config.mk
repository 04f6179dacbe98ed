export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = sgm_pair
export DESIGN_NICKNAME = sgm_pair
export NUM_CORES = 8

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/pair/sgm_pkg.sv \
                       $(filter-out %/sgm_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/pair/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/sgm_pair.sdc
export YERRES_SDC = $(SDC_FILE)

# macros, all views from the kit's SRAM library; the LEF is read as the
# copy that the Makefile writes with flow/sram_lef.py, whose input gate
# areas leave room for the wire inside the macro
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEF_DIR ?= $(PROJECT_DIR)/build/sram_lef
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_LEF_DIR)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

include $(FLOW_DIR)/common.mk

# floorplan
export FLOORPLAN_LEVEL = partition
export MAX_ROUTING_LAYER = Metal4
export PDN_TCL = $(FLOW_DIR)/sgm_pair/pdn.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/sgm_pair/fastroute.tcl

# clock tree
# Clock gates and SRAM clock pins form the tree's second set of sinks,
# which the builder clusters four at a time over up to the whole core
# unless told otherwise; a gate's clock pin was then fed over 300 um of
# wire. They are clustered within 50 um, as the registers are.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 50 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 50

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/sgm_pair/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sgm_pair/post_global_place.tcl

