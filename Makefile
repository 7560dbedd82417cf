include tools/tools.mk

LEVELS := fse_lane fse_front fse_tile
CORNERS := slow typical fast
BUILD ?= build
RTL ?= rtl/fse_pkg.sv $(filter-out rtl/fse_pkg.sv,$(wildcard rtl/*.sv))
BLACKBOXES_fse_tile := fse_lane fse_front
MEASURE = /usr/bin/time -f "%e s %M kB" -a -o $(BUILD)/$*/runtime.txt

.PHONY: synth floorplan power scan global stitch place cts groute route eco final views flow picture handoff bumps signoff ir-budget
.SECONDARY:
.SECONDEXPANSION:

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
power: $(addprefix power-,$(LEVELS))
scan: $(addprefix scan-,$(LEVELS))
global: $(addprefix global-,$(LEVELS))
stitch: $(addprefix stitch-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
groute: $(addprefix groute-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
eco: $(addprefix eco-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
views: $(addprefix views-,fse_lane fse_front)

# The partitions are finished first, in a make of their own, so that the top's views and GDS are
# taken from the routed partitions.
flow:
	$(MAKE) final-fse_lane final-fse_front
	$(MAKE) views final-fse_tile

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/1_floorplan.odb ;
power-%: $(BUILD)/%/2_power.odb ;
scan-%: $(BUILD)/%/3_scan.odb ;
global-%: $(BUILD)/%/4_global.odb ;
stitch-%: $(BUILD)/%/5_stitch.odb ;
place-%: $(BUILD)/%/placed.odb $(BUILD)/%/placed.png $(BUILD)/%/check.txt ;
cts-%: $(BUILD)/%/cts.odb ;
groute-%: $(BUILD)/%/groute.odb ;
route-%: $(BUILD)/%/route.odb ;
eco-%: $(BUILD)/%/eco.odb ;
final-%: $(BUILD)/%/final.odb ;
views-%: $(BUILD)/views/%.lef $(foreach corner,$(CORNERS),$(BUILD)/views/%_$(corner).lib) ;

# SYNTHESIS
$(BUILD)/%/synth.v: $(RTL) flow/sdc/%.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@echo "synth $*" >> $(@D)/runtime.txt
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SDC=flow/sdc/$*.sdc SYNTH_RTL="$(RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	  $(MEASURE) $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# LAYOUT
# Each stage reads the database of the stage before and writes its own, so make restarts a level
# from the first stage whose script, settings or inputs changed.
STAGE_INPUTS = flow/scripts/open.tcl flow/scripts/reports.tcl flow/config/%.tcl flow/sdc/%.sdc tools/tools.mk $(LAYOUT_HOOKS)
stage = @echo "$(1) $*" >> $(BUILD)/$*/runtime.txt; \
  LEVEL=$* BUILD_DIR=$(BUILD)/$* $(MEASURE) $(PNR_CMD) flow/scripts/$(1).tcl > $(BUILD)/$*/$(1).log 2>&1 \
  || (tail -30 $(BUILD)/$*/$(1).log; exit 1)

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/scripts/floorplan.tcl flow/scripts/macros_%.tcl flow/scripts/pins_%.tcl $(STAGE_INPUTS)
	$(call stage,floorplan)

$(BUILD)/%/2_power.odb: $(BUILD)/%/1_floorplan.odb flow/scripts/power.tcl flow/scripts/pdn_block.tcl flow/scripts/pdn_top.tcl $(STAGE_INPUTS)
	$(call stage,power)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_power.odb flow/scripts/scan_swap.tcl $(STAGE_INPUTS)
	$(call stage,scan_swap)

$(BUILD)/%/4_global.odb: $(BUILD)/%/3_scan.odb flow/scripts/global_place.tcl $(STAGE_INPUTS)
	$(call stage,global_place)

$(BUILD)/%/5_stitch.odb: $(BUILD)/%/4_global.odb flow/scripts/scan_stitch.tcl $(STAGE_INPUTS)
	$(call stage,scan_stitch)

$(BUILD)/%/placed.odb: $(BUILD)/%/5_stitch.odb flow/scripts/detail_place.tcl $(STAGE_INPUTS)
	$(call stage,detail_place)

$(BUILD)/%/cts.odb: $(BUILD)/%/placed.odb flow/scripts/cts.tcl $(STAGE_INPUTS)
	$(call stage,cts)

$(BUILD)/%/groute.odb: $(BUILD)/%/cts.odb flow/scripts/grt.tcl $(STAGE_INPUTS)
	$(call stage,grt)

$(BUILD)/%/route.odb: $(BUILD)/%/groute.odb flow/scripts/drt.tcl $(STAGE_INPUTS)
	$(call stage,drt)

# The ECO repairs the routed database on extracted wires, and the final stage takes its database.
$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb flow/scripts/eco.tcl $(STAGE_INPUTS)
	$(call stage,eco)

$(BUILD)/%/final.odb: $(BUILD)/%/eco.odb flow/scripts/final.tcl $(STAGE_INPUTS)
	$(call stage,final)

$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb flow/scripts/image.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(IMAGE_CMD) flow/scripts/image.tcl > $(BUILD)/$*/image.log 2>&1

# PICTURE
# The routed tile from its merged GDS, with the partitions framed and the macros filled, drawn by a
# Python that has KLayout's modules.
PYTHON_EXE ?= /opt/eda/bin/python3
picture: $(BUILD)/fse_tile_routed.png

$(BUILD)/fse_tile_routed.png: $(BUILD)/fse_tile/final.odb flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/fse_tile/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp $@ 900 fse_lane fse_front

$(BUILD)/%/check.txt: $(BUILD)/%/placed.odb flow/scripts/check_floorplan.py
	python3 flow/scripts/check_floorplan.py $* $(BUILD)/$*/placed.def > $@.tmp && mv $@.tmp $@ || (cat $@.tmp; exit 1)

# PARTITION VIEWS FOR THE TOP
# The abstract blocks every used layer over the whole partition, so it is the same from the power
# grid on. The top is placed against each partition's model from placement, and its clock tree
# and everything after it against the routed partition's views, one session a corner (from its
# global route while it is not routed). The views are timed in func.

$(BUILD)/views/%.lef: $(BUILD)/%/2_power.odb flow/scripts/abstract.tcl $(STAGE_INPUTS)
	@mkdir -p $(@D)
	$(call stage,abstract)

$(BUILD)/views/%.lib: $(BUILD)/%/placed.odb flow/scripts/timing_model.tcl $(STAGE_INPUTS)
	@mkdir -p $(@D)
	$(call stage,timing_model)

define view_rule
$$(BUILD)/views/%_$(1).lib: $$$$(firstword $$$$(wildcard $$$$(BUILD)/$$$$*/final.odb) $$$$(BUILD)/$$$$*/groute.odb) flow/scripts/views.tcl $$(STAGE_INPUTS)
	@mkdir -p $$(@D)
	@echo "views $(1) $$*" >> $$(BUILD)/$$*/runtime.txt
	SIGNOFF_MODE=func VIEW_CORNER=$(1) LEVEL=$$* BUILD_DIR=$$(BUILD)/$$* $$(MEASURE) $$(PNR_CMD) flow/scripts/views.tcl > $$(BUILD)/$$*/views_$(1).log 2>&1 \
	  || (tail -30 $$(BUILD)/$$*/views_$(1).log; exit 1)
endef
$(foreach corner,$(CORNERS),$(eval $(call view_rule,$(corner))))

$(BUILD)/fse_tile/1_floorplan.odb: $(BUILD)/views/fse_lane.lef $(BUILD)/views/fse_front.lef
$(BUILD)/fse_tile/4_global.odb: $(BUILD)/views/fse_lane.lib $(BUILD)/views/fse_front.lib
$(BUILD)/fse_tile/cts.odb: $(foreach corner,slow fast,$(BUILD)/views/fse_lane_$(corner).lib $(BUILD)/views/fse_front_$(corner).lib)
$(BUILD)/fse_tile/final.odb: $$(wildcard $(BUILD)/fse_lane/final.gds $(BUILD)/fse_front/final.gds)
# HAND-OFF VIEWS
# Every level's abstract, Liberty at each corner, netlist, SPEF and constraints, and the tile's GDS
# in one folder with a manifest. The tile's GDS already holds both partitions' GDS and the kit's
# cells, so it is the only layout handed off. The kit has one set of extraction rules, so each
# level's one SPEF is handed off under every corner's name. The constraints serve both modes by
# SIGNOFF_MODE, so each mode's are written out in a session of their own.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_VIEWS = $(foreach level,$(LEVELS),$(BUILD)/views/$(level).lef $(foreach corner,$(CORNERS),$(BUILD)/views/$(level)_$(corner).lib))
HANDOFF_SDC = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)/handoff_$(mode).sdc))
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py $(HANDOFF) --levels "$(LEVELS)" --corners "$(CORNERS)" --modes "$(HANDOFF_MODES)"

define handoff_sdc_rule
$$(BUILD)/%/handoff_$(1).sdc: $$(BUILD)/%/final.odb flow/scripts/handoff_sdc.tcl flow/sdc/%.sdc flow/config/%.tcl
	@echo "handoff_sdc $(1) $$*" >> $$(BUILD)/$$*/runtime.txt
	SIGNOFF_MODE=$(1) LEVEL=$$* BUILD_DIR=$$(BUILD)/$$* $$(MEASURE) $$(PNR_CMD) flow/scripts/handoff_sdc.tcl > $$(BUILD)/$$*/handoff_sdc_$(1).log 2>&1 \
	  || (tail -30 $$(BUILD)/$$*/handoff_sdc_$(1).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDC)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fse_tile
	cp $(BUILD)/fse_tile/final.gds $(HANDOFF)/fse_tile/fse_tile.gds
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  cp $(BUILD)/views/$$level.lef $(HANDOFF)/$$level/ || exit 1; \
	  for corner in $(CORNERS); do \
	    cp $(BUILD)/views/$${level}_$$corner.lib $(HANDOFF)/$$level/ || exit 1; \
	    cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    cp $(BUILD)/$$level/handoff_$$mode.sdc $(HANDOFF)/$$level/$${level}_$$mode.sdc || exit 1; \
	  done; \
	done
	$(HANDOFF_MANIFEST)

# BUMPS
# The tile's supply bumps for the drop analysis, as points on its M9 straps.
bumps: $(BUILD)/fse_tile/placed.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(BUILD)/fse_tile/placed.def signoff/fse_tile.bumps.toml

# SIGN-OFF
# Every level from the RTL to GDS, then the command at each level, partitions first since the top
# reads their runs, then the project's own checks, flat timing, the clocks and the drop sum. Every
# step runs, and any miss fails the target. SIGNOFF_FLAGS passes options to each run:
# `make signoff SIGNOFF_FLAGS=--release` applies the release bars at every level, and `-j N` sets
# the cores of each run.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) place
	$(MAKE) flow
	$(MAKE) handoff
	@status=0; \
	for config in fse_lane fse_front fse_tile; do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) ir-budget || status=1; \
	exit $$status

# DROP PER RAIL
# Each partition's worst static drop plus the tile's, against the specification's 3% on each rail,
# from the levels' last sign-off runs.
ir-budget:
	python3 scripts/ir_budget.py

include tools/checks.mk
include tools/flat.mk
include ci.mk
