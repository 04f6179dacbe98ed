export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# parasitics: the platform's layers with the kit's via resistances
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# corners
# Timing repair sees the slow and the fast corner together, macros
# included, and synthesis maps against the slow one.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 8680
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_MIN_FLOPS = 8

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Every macro is placed and fixed by the floorplan, with its halo as
# placement blockages, so the macro placer finds nothing to do. Its own
# halo is zero so that a partition as tall as the core still passes its
# checks.
export MACRO_PLACE_HALO = 0 0
export FLOORPLAN_OUT = $(OBJECTS_DIR)/floorplan

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# clock tree
# Port budgets count from the tree's mean arrival, so timing repair waits
# until the constraints have been read again on the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2

# Routing and fill settings live in their own files, so that changing them
# reruns only the stages that read them.
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/detail_route.mk
