# hand-off views of yerres_sgm
# Built from the top's final database and filled GDS and from the
# partition's routed views. The Makefile includes this file after its
# top-level rules, since it uses BUILD, OPENROAD, PYTHON_EXE, FLOW_HOME,
# top_results, top_stamps, pair_results, pair_views and pair_stamps.
STA ?= sta
block_views := $(BUILD)/block_views
block_checks := $(block_views)/checks
block_corners := slow typ fast
block_modes := func bist shift
block_srams := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
block_session := $(OPENROAD) -exit -no_init -threads 4

block_view_files := $(addprefix $(block_views)/,yerres_sgm.gds yerres_sgm.lef yerres_sgm.v sgm_pair.v \
  $(foreach corner,$(block_corners),yerres_sgm_$(corner).lib yerres_sgm_$(corner).spef yerres_sgm_$(corner).latency \
    sgm_pair_$(corner).lib sgm_pair_$(corner).spef) \
  $(foreach mode,$(block_modes),$(foreach corner,$(block_corners),yerres_sgm_$(mode)_$(corner).sdc)))
block_check_files := $(foreach mode,$(block_modes),$(foreach corner,$(block_corners), \
  $(block_checks)/yerres_sgm_$(mode)_$(corner).checked))

.PHONY: views
views: $(block_view_files) $(block_check_files)

# layout as sign-off judged it
$(block_views)/yerres_sgm.gds: $(top_stamps)/fill.done
	mkdir -p $(@D)
	cp $(top_results)/6_final_filled.gds $@

# The netlists are written from the final databases with the antenna
# diodes, which the flow's own netlists leave out although the parasitics
# count them.
$(block_views)/yerres_sgm.v: $(top_stamps)/final.done flow/block_netlist.tcl
	mkdir -p $(block_checks)
	NETLIST_ODB=$(top_results)/6_final.odb NETLIST_OUT=$@ \
	  $(block_session) flow/block_netlist.tcl > $(block_checks)/netlist_yerres_sgm.log 2>&1

$(block_views)/sgm_pair.v: $(pair_stamps)/views.done flow/block_netlist.tcl
	mkdir -p $(block_checks)
	NETLIST_ODB=$(pair_results)/6_final.odb NETLIST_OUT=$@ \
	  $(block_session) flow/block_netlist.tcl > $(block_checks)/netlist_sgm_pair.log 2>&1

$(block_views)/sgm_pair_%.lib: $(pair_stamps)/views.done
	mkdir -p $(@D)
	cp $(pair_views)/sgm_pair_$*.lib $@

# abstract
$(block_views)/yerres_sgm.lef: $(top_stamps)/final.done flow/block_lef.tcl flow/port_list.tcl flow/block_lef.py signoff/yerres_sgm.toml
	mkdir -p $(block_checks)
	BLOCK_ODB=$(top_results)/6_final.odb BLOCK_SHAPES=$(block_checks)/yerres_sgm_shapes.lef \
	  BLOCK_PORTS=$(block_checks)/yerres_sgm_ports.txt \
	  $(block_session) flow/block_lef.tcl > $(block_checks)/lef.log 2>&1
	$(PYTHON_EXE) flow/block_lef.py $(block_checks)/yerres_sgm_shapes.lef $(block_checks)/yerres_sgm_ports.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef signoff/yerres_sgm.toml $@ \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(block_srams),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

# parasitics, one copy a corner
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one (the C_UNIT of its parasitics), so each copy differs
# from the final extraction only in that unit.
spef_scale.slow := 1.12
spef_scale.typ := 1
spef_scale.fast := 0.88
define scale_spef
	mkdir -p $(@D)
	grep -q '^\*C_UNIT 1 PF$$' $(1)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(spef_scale.$*) PF/' $(1) > $@
endef

$(block_views)/yerres_sgm_%.spef: $(top_stamps)/final.done
	$(call scale_spef,$(top_results)/6_final.spef)

$(block_views)/sgm_pair_%.spef: $(pair_stamps)/views.done
	$(call scale_spef,$(pair_views)/sgm_pair.spef)

# timing views, each corner in a session of its own
$(block_views)/yerres_sgm_%.lib: $(block_views)/yerres_sgm_%.spef $(block_views)/sgm_pair_%.lib \
  flow/block_views.tcl flow/block_libraries.tcl constraints/yerres_sgm.sdc
	mkdir -p $(block_checks)
	BLOCK_CORNER=$* BLOCK_OUT=$@ BLOCK_ODB=$(top_results)/6_final.odb BLOCK_SPEF=$< \
	  PARTITION_VIEWS=$(block_views) SRAM_MACROS="$(block_srams)" YERRES_SDC=$(CURDIR)/constraints/yerres_sgm.sdc \
	  $(block_session) flow/block_views.tcl > $(block_checks)/liberty_$*.log 2>&1

# constraints by mode and corner
# Each is written in a session of one mode and one corner, which also keeps
# the slack and the constraints as the flow reads them for the check below.
# The functional session writes the mean register arrival of each clock.
define block_sdc
	mkdir -p $(block_checks)
	BLOCK_MODE=$(1) BLOCK_CORNER=$* BLOCK_OUT=$(block_views)/yerres_sgm_$(1)_$*.sdc \
	  BLOCK_SLACK=$(block_checks)/yerres_sgm_$(1)_$*.slack BLOCK_WRITTEN=$(block_checks)/yerres_sgm_$(1)_$*.flow.sdc \
	  BLOCK_ODB=$(top_results)/6_final.odb BLOCK_SPEF=$(block_views)/yerres_sgm_$*.spef \
	  PARTITION_VIEWS=$(block_views) SRAM_MACROS="$(block_srams)" BLOCK_SDC=$(CURDIR)/constraints/yerres_sgm_$(1).sdc $(2) \
	  $(block_session) flow/block_sdc.tcl > $(block_checks)/sdc_$(1)_$*.log 2>&1
endef
block_sdc_inputs = $(block_views)/yerres_sgm_%.spef $(block_views)/sgm_pair_%.lib flow/block_sdc.tcl flow/block_libraries.tcl \
  constraints/yerres_sgm.sdc

$(block_views)/yerres_sgm_func_%.sdc $(block_views)/yerres_sgm_%.latency: $(block_sdc_inputs) constraints/yerres_sgm_func.sdc
	$(call block_sdc,func,BLOCK_LATENCY=$(block_views)/yerres_sgm_$*.latency)

$(block_views)/yerres_sgm_bist_%.sdc: $(block_sdc_inputs) constraints/yerres_sgm_bist.sdc
	$(call block_sdc,bist)

$(block_views)/yerres_sgm_shift_%.sdc: $(block_sdc_inputs) constraints/yerres_sgm_shift.sdc
	$(call block_sdc,shift)

# Each constraint file is read back in a fresh timer session with nothing
# but the netlist, the views and its corner's parasitics.
$(block_checks)/yerres_sgm_%.checked: $(block_views)/yerres_sgm_%.sdc $(block_views)/yerres_sgm.v \
  flow/block_sdc_check.tcl flow/block_libraries.tcl
	CHECK_CORNER=$(lastword $(subst _, ,$*)) CHECK_NETLIST=$(block_views)/yerres_sgm.v \
	  CHECK_SPEF=$(block_views)/yerres_sgm_$(lastword $(subst _, ,$*)).spef CHECK_SDC=$< \
	  CHECK_SLACK=$(block_checks)/yerres_sgm_$*.slack CHECK_WRITTEN=$(block_checks)/yerres_sgm_$*.flow.sdc \
	  PARTITION_VIEWS=$(block_views) SRAM_MACROS="$(block_srams)" \
	  $(STA) -no_init -exit flow/block_sdc_check.tcl > $(block_checks)/check_$*.log 2>&1
	grep '^block_sdc_check:' $(block_checks)/check_$*.log > $@

# pin tables of doc/integration.rst, from the abstract
.PHONY: pin-map
pin-map: $(block_views)/yerres_sgm.lef scripts/pin_map.py signoff/yerres_sgm.toml
	$(PYTHON_EXE) scripts/pin_map.py $< signoff/yerres_sgm.toml doc/pin_map.rst
