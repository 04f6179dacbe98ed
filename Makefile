FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FILL := $(PYTHON_EXE) scripts/fill_gds.py
include flow/sgm_pair/keep_out.mk

.DEFAULT_GOAL := all
.PHONY: all pair top pair-synth pair-floorplan pair-place pair-cts pair-grt pair-route pair-final \
        pair-eco pair-views pair-scan pair-picture pair-abstract top-picture \
        top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-fill \
        pair-fill pair-report top-report signoff ci clean FORCE

all: top

# A stage is redone when the content of its inputs changes. Each stage's
# hash covers its own inputs and the hash of the stage before it, and the
# file is rewritten only when the hash changes, so make's dates follow the
# content.
define hash
	@mkdir -p $(@D)
	@cat $(sort $(1)) $(2) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM LEFs as the flow reads them: the kit's, with each input's gate area
# scaled so that check_antennas, which leaves out the wire inside the
# macro, stops the routed wire where the deck's cumulative ratio would
sram_lef_dir := $(BUILD)/sram_lef
sram_lef = $(foreach m,$(1),$(sram_lef_dir)/$(m).lef)
$(sram_lef_dir)/%.lef: flow/sram_lef.py
	mkdir -p $(@D)
	python3 flow/sram_lef.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$*.lef $@.new
	mv $@.new $@

# sgm_pair
pair_work := $(BUILD)/sgm_pair
pair_stamps := $(pair_work)/stamps
pair_orfs := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sgm_pair/config.mk WORK_HOME=$(pair_work) SRAM_LEF_DIR=$(sram_lef_dir)
pair_lefs := $(call sram_lef,RM_IHPSG13_1P_256x64_c2_bm_bist)
pair_results := $(pair_work)/results/ihp-sg13g2/sgm_pair/base

pair_synth_inputs := $(wildcard rtl/pair/*.sv rtl/common/*.sv) constraints/sgm_pair.sdc \
  flow/synth.tcl flow/common.mk flow/sgm_pair/config.mk
pair_floorplan_inputs := flow/floorplan.py flow/sram_lef.py flow/pre_floorplan.tcl flow/post_floorplan.tcl flow/rc.tcl \
  flow/make_tracks.tcl flow/tapcell.tcl flow/sgm_pair/pdn.tcl flow/sgm_pair/fastroute.tcl
pair_place_inputs := flow/pins.tcl flow/sgm_pair/post_global_place.tcl flow/sgm_pair/scan_chains.tcl flow/scan_known.tcl \
  flow/spares.tcl
pair_cts_inputs := flow/post_cts.tcl flow/clock_split.tcl flow/sgm_pair/balance.tcl flow/sgm_pair/pre_global_route.tcl
pair_grt_inputs := flow/route.mk flow/sgm_pair/pre_global_route.tcl
pair_route_inputs := flow/detail_route.mk flow/decap.tcl
pair_final_inputs :=
pair_views_inputs := flow/abstract.tcl flow/abstract_lef.py flow/block_lef.py flow/port_list.tcl flow/rc.tcl flow/sgm_pair/keep_out.mk constraints/sgm_pair.sdc
pair_abstract_inputs := flow/abstract.tcl flow/abstract_lef.py flow/rc.tcl flow/sgm_pair/keep_out.mk

$(pair_stamps)/synth.hash: FORCE
	$(call hash,$(pair_synth_inputs))
$(pair_stamps)/floorplan.hash: $(pair_stamps)/synth.hash FORCE
	$(call hash,$(pair_floorplan_inputs),$<)
$(pair_stamps)/place.hash: $(pair_stamps)/floorplan.hash FORCE
	$(call hash,$(pair_place_inputs),$<)
$(pair_stamps)/cts.hash: $(pair_stamps)/place.hash FORCE
	$(call hash,$(pair_cts_inputs),$<)
$(pair_stamps)/grt.hash: $(pair_stamps)/cts.hash FORCE
	$(call hash,$(pair_grt_inputs),$<)
$(pair_stamps)/route.hash: $(pair_stamps)/grt.hash FORCE
	$(call hash,$(pair_route_inputs),$<)
$(pair_stamps)/eco.hash: $(pair_stamps)/route.hash FORCE
	$(call hash,flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/eco_pins.tcl flow/spares.tcl,$<)
$(pair_stamps)/final.hash: $(pair_stamps)/eco.hash FORCE
	$(call hash,$(pair_final_inputs),$<)
$(pair_stamps)/views.hash: $(pair_stamps)/fill.hash FORCE
	$(call hash,$(pair_views_inputs),$<)
$(pair_stamps)/abstract.hash: $(pair_stamps)/place.hash FORCE
	$(call hash,$(pair_abstract_inputs),$<)

$(pair_stamps)/synth.done: $(pair_stamps)/synth.hash | $(pair_lefs)
	$(pair_orfs) clean_synth
	$(pair_orfs) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(pair_stamps)/floorplan.done: $(pair_stamps)/floorplan.hash $(pair_stamps)/synth.done | $(pair_lefs)
	$(pair_orfs) do-floorplan
	cp $< $@

$(pair_stamps)/place.done: $(pair_stamps)/place.hash $(pair_stamps)/floorplan.done
	$(pair_orfs) do-place
	cp $< $@

$(pair_stamps)/cts.done: $(pair_stamps)/cts.hash $(pair_stamps)/place.done
	$(pair_orfs) do-cts
	cp $< $@

$(pair_stamps)/grt.done: $(pair_stamps)/grt.hash $(pair_stamps)/cts.done
	$(pair_orfs) clean_route
	$(pair_orfs) do-grt
	cp $< $@

$(pair_stamps)/route.done: $(pair_stamps)/route.hash $(pair_stamps)/grt.done
	$(pair_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(pair_results)/5_route.odb $(pair_results)/5_route_base.odb
	cp $< $@

# slew, capacitance, setup and hold repaired on the routed wires' extracted
# parasitics, with margins for the nets that the ECO itself reroutes (a
# single pass left setup 0.45 ns short of its own estimate at sign-off);
# the pin ECO runs twice, since its own reroute took a buffer's output from
# 261 to 301 fF against 300 (pair-route-12)
$(pair_stamps)/eco.done: $(pair_stamps)/eco.hash $(pair_stamps)/route.done
	rm -f $(pair_results)/5_route.odb
	$(pair_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract ECO_INPUT=5_route_base
	$(pair_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_route_base ECO_OUTPUT=5_route_timing ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.1
	$(pair_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_extract ECO_INPUT=5_route_timing
	$(pair_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_pins.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_INPUT=5_route_timing ECO_OUTPUT=5_route_pins
	$(pair_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_extract ECO_INPUT=5_route_pins
	$(pair_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_pins.tcl RUN_LOG_NAME_STEM=5_6_eco \
	  ECO_INPUT=5_route_pins ECO_OUTPUT=5_route
	test -f $(pair_results)/5_route.odb
	cp $< $@

$(pair_stamps)/final.done: $(pair_stamps)/final.hash $(pair_stamps)/eco.done
	$(pair_orfs) do-finish
	$(pair_orfs) do-gds
	cp $< $@

# The top starts from the placed partition. Each corner's timing view is
# written in a session of its own, so that the fast view keeps the fast
# clock-to-output.
pair_abstract := $(pair_work)/abstract
$(pair_stamps)/abstract.done: $(pair_stamps)/abstract.hash $(pair_stamps)/place.done
	mkdir -p $(pair_abstract)
	for corner in slow fast typ; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DESIGN=sgm_pair ABSTRACT_ODB=$(pair_results)/3_place.odb \
	  ABSTRACT_OUT=$(pair_abstract) YERRES_SDC=$(CURDIR)/constraints/sgm_pair.sdc \
	  SRAM_MACROS=RM_IHPSG13_1P_256x64_c2_bm_bist \
	  $(OPENROAD) -exit -no_init -threads 8 flow/abstract.tcl > $(pair_abstract)/abstract_$$corner.log 2>&1 \
	  || exit 1; \
	done
	python3 flow/abstract_lef.py $(pair_abstract)/sgm_pair_shapes.lef $(pair_abstract)/sgm_pair.lef $(PAIR_OPEN_BANDS)
	cp $< $@

# The routed views, which the top's sign-off reads, come from the final
# database and its extracted parasitics, again one corner a session. Their
# abstract states each pin's antenna figures, so that the top's antenna
# check and repair judge the gates behind the partition's inputs.
pair_views := $(BUILD)/views
$(pair_stamps)/views.done: $(pair_stamps)/views.hash $(pair_stamps)/final.done $(pair_stamps)/fill.done
	mkdir -p $(pair_views)
	for corner in slow fast typ; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DESIGN=sgm_pair ABSTRACT_ODB=$(pair_results)/6_final.odb \
	  ABSTRACT_SPEF=$(pair_results)/6_final.spef ABSTRACT_OUT=$(pair_views) \
	  YERRES_SDC=$(CURDIR)/constraints/sgm_pair.sdc SRAM_MACROS=RM_IHPSG13_1P_256x64_c2_bm_bist \
	  $(OPENROAD) -exit -no_init -threads 8 flow/abstract.tcl > $(pair_views)/abstract_$$corner.log 2>&1 \
	  || exit 1; \
	done
	python3 flow/abstract_lef.py $(pair_views)/sgm_pair_shapes.lef $(pair_views)/sgm_pair.lef $(PAIR_OPEN_BANDS) \
	  --antenna $(pair_views)/sgm_pair_ports.txt $(pair_views)/sgm_pair_antenna.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
	cp $(pair_results)/6_final_filled.gds $(pair_views)/sgm_pair.gds
	cp $(pair_results)/6_final.v $(pair_views)/sgm_pair.v
	cp $(pair_results)/6_final.spef $(pair_views)/sgm_pair.spef
	cp $< $@

# The partition is filled in its own run, clear of what the top draws over
# it, and the top merges that very GDS, which the partition's sign-off
# judged; the top fills only outside the partitions.
$(pair_stamps)/fill.hash: $(pair_stamps)/final.hash FORCE
	$(call hash,scripts/fill_gds.py flow/sgm_pair/keep_out.mk,$<)
$(pair_stamps)/fill.done: $(pair_stamps)/fill.hash $(pair_stamps)/final.done
	$(FILL) $(pair_results)/6_final.gds sgm_pair $(pair_results)/6_final_filled.gds --keep-out 'RM_IHPSG13_1P_*' \
	  --keep-out-band $(PAIR_FILL_BANDS)
	cp $< $@

# layout picture for the README
pair-picture: $(pair_stamps)/final.done
	klayout -zz -rd gds=$(pair_results)/6_final.gds -rd png=$(BUILD)/sgm_pair.png -rd width=800 \
	  -r scripts/layout_picture.py

# every chain flushed on the final netlist
pair-scan: $(pair_stamps)/final.done
	python3 scripts/scan_shift.py $(pair_results)/6_final.v $(pair_results)/scan_chains.txt $(pair_work)/scan_shift

pair-synth: $(pair_stamps)/synth.done
pair-floorplan: $(pair_stamps)/floorplan.done
pair-place: $(pair_stamps)/place.done
pair-cts: $(pair_stamps)/cts.done
pair-grt: $(pair_stamps)/grt.done
pair-route: $(pair_stamps)/route.done
pair-eco: $(pair_stamps)/eco.done
pair-final: $(pair_stamps)/final.done
pair-views: $(pair_stamps)/views.done
pair-fill: $(pair_stamps)/fill.done
pair-abstract: $(pair_stamps)/abstract.done
pair: pair-place

pair-report: $(pair_stamps)/place.done
	DESIGN_NAME=sgm_pair PLACED_ODB=$(pair_results)/3_place.odb YERRES_SDC=$(CURDIR)/constraints/sgm_pair.sdc \
	  SRAM_MACROS=RM_IHPSG13_1P_256x64_c2_bm_bist FASTROUTE_TCL=$(CURDIR)/flow/sgm_pair/fastroute.tcl \
	  $(OPENROAD) -exit -no_init -threads 8 scripts/placed_report.tcl 2>&1 | tee $(pair_work)/placed_report.txt

# yerres_sgm
# Synthesis needs only the partition's black box, so it reads the placed
# views; every later stage reads the routed partition's views and GDS.
top_work := $(BUILD)/yerres_sgm
top_stamps := $(top_work)/stamps
top_orfs_synth := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/yerres_sgm/config.mk WORK_HOME=$(top_work) \
  PARTITION_VIEWS=$(pair_abstract) SRAM_LEF_DIR=$(sram_lef_dir)
top_orfs := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/yerres_sgm/config.mk WORK_HOME=$(top_work) \
  PARTITION_VIEWS=$(pair_views) SRAM_LEF_DIR=$(sram_lef_dir)
top_lefs := $(call sram_lef,RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist)
top_results := $(top_work)/results/ihp-sg13g2/yerres_sgm/base

top_synth_inputs := $(filter-out rtl/pair/sgm_pair.sv,$(wildcard rtl/top/*.sv rtl/pair/*.sv rtl/common/*.sv)) constraints/yerres_sgm.sdc \
  flow/synth.tcl flow/yerres_sgm/synth.tcl flow/common.mk flow/yerres_sgm/config.mk
top_floorplan_inputs := flow/floorplan.py flow/sram_lef.py flow/pre_floorplan.tcl flow/post_floorplan.tcl flow/rc.tcl \
  flow/make_tracks.tcl flow/tapcell.tcl flow/yerres_sgm/pdn.tcl \
  flow/yerres_sgm/fastroute.tcl
top_place_inputs := flow/pins.tcl flow/yerres_sgm/post_global_place.tcl flow/yerres_sgm/pre_resize.tcl \
  flow/yerres_sgm/scan_chains.tcl flow/scan_known.tcl flow/spares.tcl flow/yerres_sgm/edge_diodes.tcl
top_cts_inputs := flow/post_cts.tcl flow/clock_split.tcl flow/yerres_sgm/pre_cts.tcl flow/yerres_sgm/balance.tcl flow/yerres_sgm/legalize.tcl \
  flow/yerres_sgm/pre_global_route.tcl flow/yerres_sgm/held_nets.tcl
top_grt_inputs := flow/route.mk flow/yerres_sgm/pre_global_route.tcl flow/yerres_sgm/legalize.tcl
top_route_inputs := flow/detail_route.mk flow/decap.tcl
top_final_inputs :=
top_fill_inputs := scripts/fill_gds.py

$(top_stamps)/synth.hash: $(pair_stamps)/abstract.hash FORCE
	$(call hash,$(top_synth_inputs),$<)
$(top_stamps)/floorplan.hash: $(top_stamps)/synth.hash $(pair_stamps)/views.hash FORCE
	$(call hash,$(top_floorplan_inputs),$(top_stamps)/synth.hash $(pair_stamps)/views.hash)
$(top_stamps)/place.hash: $(top_stamps)/floorplan.hash FORCE
	$(call hash,$(top_place_inputs),$<)
$(top_stamps)/cts.hash: $(top_stamps)/place.hash FORCE
	$(call hash,$(top_cts_inputs),$<)
$(top_stamps)/grt.hash: $(top_stamps)/cts.hash FORCE
	$(call hash,$(top_grt_inputs),$<)
$(top_stamps)/route.hash: $(top_stamps)/grt.hash FORCE
	$(call hash,$(top_route_inputs),$<)
$(top_stamps)/eco.hash: $(top_stamps)/route.hash FORCE
	$(call hash,flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/eco_pins.tcl flow/spares.tcl \
	  flow/yerres_sgm/clock_eco.tcl flow/yerres_sgm/held_nets.tcl flow/yerres_sgm/eco_congestion.tcl \
	  flow/yerres_sgm/clock_edits.tcl flow/yerres_sgm/legalize.tcl flow/yerres_sgm/edge_diodes.tcl,$<)
$(top_stamps)/final.hash: $(top_stamps)/eco.hash FORCE
	$(call hash,$(top_final_inputs),$<)
$(top_stamps)/fill.hash: $(top_stamps)/final.hash FORCE
	$(call hash,$(top_fill_inputs),$<)

$(top_stamps)/synth.done: $(top_stamps)/synth.hash $(pair_stamps)/abstract.done | $(top_lefs)
	$(top_orfs_synth) clean_synth
	$(top_orfs_synth) do-yosys-canonicalize do-yosys
	cp $< $@

# The database starts from the routed partition's LEF, whose size sets the
# pitch of the floorplan.
$(top_stamps)/floorplan.done: $(top_stamps)/floorplan.hash $(top_stamps)/synth.done $(pair_stamps)/views.done | $(top_lefs)
	$(top_orfs) do-1_synth do-floorplan
	cp $< $@

$(top_stamps)/place.done: $(top_stamps)/place.hash $(top_stamps)/floorplan.done
	$(top_orfs) do-place
	cp $< $@

$(top_stamps)/cts.done: $(top_stamps)/cts.hash $(top_stamps)/place.done
	$(top_orfs) do-cts
	cp $< $@

$(top_stamps)/grt.done: $(top_stamps)/grt.hash $(top_stamps)/cts.done
	$(top_orfs) clean_route
	$(top_orfs) do-grt
	cp $< $@

$(top_stamps)/route.done: $(top_stamps)/route.hash $(top_stamps)/grt.done
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(top_results)/5_route.odb $(top_results)/5_route_base.odb
	cp $< $@

$(top_stamps)/eco.done: $(top_stamps)/eco.hash $(top_stamps)/route.done
	rm -f $(top_results)/5_route.odb
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract ECO_INPUT=5_route_base
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/yerres_sgm/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock \
	  ECO_INPUT=5_route_base ECO_OUTPUT=5_route_clock
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_extract ECO_INPUT=5_route_clock
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/yerres_sgm/eco_congestion.tcl ECO_SCRIPT=eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_INPUT=5_route_clock ECO_OUTPUT=5_route_timing ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.1 ECO_ESTIMATE=placement
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_extract ECO_INPUT=5_route_timing
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/yerres_sgm/eco_congestion.tcl ECO_SCRIPT=eco_pins.tcl RUN_LOG_NAME_STEM=5_6_eco \
	  ECO_INPUT=5_route_timing ECO_OUTPUT=5_route_pins
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_extract ECO_INPUT=5_route_pins
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/yerres_sgm/eco_congestion.tcl ECO_SCRIPT=eco_pins.tcl RUN_LOG_NAME_STEM=5_7_eco \
	  ECO_INPUT=5_route_pins ECO_OUTPUT=5_route
	test -f $(top_results)/5_route.odb
	cp $< $@

$(top_stamps)/final.done: $(top_stamps)/final.hash $(top_stamps)/eco.done $(pair_stamps)/views.done
	$(top_orfs) do-finish
	$(top_orfs) do-gds
	cp $< $@

# The top fills the die outside the partitions, which come filled.
$(top_stamps)/fill.done: $(top_stamps)/fill.hash $(top_stamps)/final.done
	$(FILL) $(top_results)/6_final.gds yerres_sgm $(top_results)/6_final_filled.gds --keep-out 'RM_IHPSG13_1P_*' 'sgm_pair'
	cp $< $@

top-synth: $(top_stamps)/synth.done
top-floorplan: $(top_stamps)/floorplan.done
top-place: $(top_stamps)/place.done
top-cts: $(top_stamps)/cts.done
top-grt: $(top_stamps)/grt.done
top-route: $(top_stamps)/route.done
top-eco: $(top_stamps)/eco.done
top-final: $(top_stamps)/final.done
top-fill: $(top_stamps)/fill.done
top: top-fill

top-picture: $(top_stamps)/final.done
	klayout -zz -rd gds=$(top_results)/6_final.gds -rd png=$(BUILD)/yerres_sgm.png -rd width=1400 \
	  -r scripts/layout_picture.py
	klayout -zz -rd gds=$(top_results)/6_final.gds -rd png=$(BUILD)/yerres_sgm_channel.png -rd width=500 \
	  -rd window=3330,200,3430,360 -rd layers=67,126 -r scripts/layout_picture.py

top-report: $(top_stamps)/place.done
	DESIGN_NAME=yerres_sgm PLACED_ODB=$(top_results)/3_place.odb YERRES_SDC=$(CURDIR)/constraints/yerres_sgm.sdc \
	  SRAM_MACROS="RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist" \
	  PARTITION_VIEWS=$(pair_views) FASTROUTE_TCL=$(CURDIR)/flow/yerres_sgm/fastroute.tcl \
	  $(OPENROAD) -exit -no_init -threads 8 scripts/placed_report.tcl 2>&1 | tee $(top_work)/placed_report.txt

# every level from its sources to a filled GDS, then sign-off and the
# project's own checks; prints where each stands
signoff: top pair-fill pair-views
	scripts/signoff_all.sh

ci:
	scripts/ci_flow.sh

clean:
	rm -rf $(pair_work) $(top_work)

# hand-off checks on the final netlists
include flow/bist.mk

# hand-off views of the block
include flow/views.mk
