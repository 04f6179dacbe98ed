export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = yerres_sgm
export DESIGN_NICKNAME = yerres_sgm
export NUM_CORES = 8

# sources
# sgm_pair comes from its timing view, as the hardened partition, so its
# own module is left out. The top's BIST engines share mbist_march with it.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/pair/sgm_pkg.sv \
                       $(filter-out %/sgm_pkg.sv %/sgm_pair.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/pair/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/yerres_sgm.sdc
export YERRES_SDC = $(SDC_FILE)

# partition views: the placed ones for synthesis, the routed ones after
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/sgm_pair/abstract
export PARTITION_LEF = $(PARTITION_VIEWS)/sgm_pair.lef
PARTITION_GDS ?= $(PARTITION_VIEWS)/sgm_pair.gds

# macros, SRAM views from the kit's SRAM library; the LEFs are read as the
# copies that the Makefile writes with flow/sram_lef.py, whose input gate
# areas leave room for the wire inside the macro
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_LEF_DIR ?= $(PROJECT_DIR)/build/sram_lef
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_LEF_DIR)/$(m).lef) $(PARTITION_LEF)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(PARTITION_VIEWS)/sgm_pair_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(PARTITION_VIEWS)/sgm_pair_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(PARTITION_VIEWS)/sgm_pair_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

include $(FLOW_DIR)/common.mk

# Identical registers in these modules (the four BIST engines, the drain
# and stream counters) would merge in synthesis under one of their names;
# they stay apart so that each keeps the name the RTL gives it.
export SYNTH_SCRIPT = $(FLOW_DIR)/yerres_sgm/synth.tcl
export SYNTH_KEEP_REGISTERS = mbist_march profile_engine stream_out registration

# The partition's own macro is read in synthesis only, so that its wrapper
# elaborates beside the black box.
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# floorplan
export FLOORPLAN_LEVEL = top
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(FLOW_DIR)/yerres_sgm/pdn.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/yerres_sgm/fastroute.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/yerres_sgm/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/yerres_sgm/pre_resize.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/yerres_sgm/pre_cts.tcl
# The clock trunk's buffers stand at the height of the partitions' Metal5
# corridor, whose centre the partition's floorplan puts this far above its
# origin (um).
export PARTITION_CORRIDOR_Y = 280.01
