# REVISION 1 AS AN ECO
# Release 1.0's sources stay as they are. The patches in eco/ apply to a copy of the RTL, model,
# cases and bench, and the ECO stage edits release 1.0's routed tile database into revision 1.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv) $(wildcard tests/cases/*) design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_LEVEL := $(BUILD)/fse_tile_eco

.PHONY: eco-sources eco-synth eco-patch eco-tile

eco-sources: $(ECO_SRC)/patched.txt
eco-synth: $(ECO_LEVEL)/synth.v

# PATCHED SOURCES
$(ECO_SRC)/patched.txt: $(ECO_PATCHES) $(ECO_SOURCES) eco/design_json.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO_SRC) > $(ECO_BUILD)/design.json
	ls $(ECO_PATCHES) > $@

# SYNTHESIS OF THE PATCHED TOP
# Release 1.0's script and settings, on the patched copy. The partitions stay black boxes.
$(ECO_LEVEL)/synth.v: $(ECO_SRC)/patched.txt flow/sdc/fse_tile.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@echo "synth fse_tile_eco" >> $(@D)/runtime.txt
	SYNTH_TOP=fse_tile SYNTH_OUT=$(@D) SYNTH_SDC=flow/sdc/fse_tile.sdc SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES_fse_tile)" \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# LOGIC PATCH
# The patched top against release 1.0's synthesized top, mapped onto the routed netlist.
eco-patch: $(ECO_LEVEL)/patch.tcl

$(ECO_LEVEL)/patch.tcl: $(ECO_LEVEL)/synth.v $(BUILD)/fse_tile/synth.v $(BUILD)/fse_tile/final.odb eco/netlist_patch.py
	python3 eco/netlist_patch.py --frozen $(BUILD)/fse_tile/synth.v --patched $(ECO_LEVEL)/synth.v \
	  --routed $(BUILD)/fse_tile/final.v --out $@ > $(ECO_LEVEL)/netlist_patch.log 2>&1 || (tail -20 $(ECO_LEVEL)/netlist_patch.log; exit 1)

# LAYOUT ECO
# Release 1.0's routed tile, with the patch placed on free sites and routed, in a folder of its own.
eco-tile: $(ECO_LEVEL)/final.odb

$(ECO_LEVEL)/final.odb: $(ECO_LEVEL)/patch.tcl $(BUILD)/fse_tile/final.odb eco/eco_tile.tcl eco/m9_pieces.tcl flow/scripts/open.tcl flow/scripts/reports.tcl flow/config/fse_tile.tcl flow/sdc/fse_tile.sdc tools/tools.mk $(LAYOUT_HOOKS)
	@echo "eco fse_tile_eco" >> $(ECO_LEVEL)/runtime.txt
	LEVEL=fse_tile BUILD_DIR=$(BUILD)/fse_tile ECO_DIR=$(ECO_LEVEL) /usr/bin/time -f "%e s %M kB" -a -o $(ECO_LEVEL)/runtime.txt \
	  $(PNR_CMD) eco/eco_tile.tcl > $(ECO_LEVEL)/eco.log 2>&1 || (tail -30 $(ECO_LEVEL)/eco.log; exit 1)

# VIEWS OF THE ECO'D TILE
# Release 1.0's view scripts, run on the ECO's database from a folder that gives it the names they
# read (the abstract reads a power-stage database, which the abstract only uses for its outline,
# pins and blockages). The partitions' views are release 1.0's.
ECO_VIEWS := $(ECO_LEVEL)/views
ECO_HAND := $(ECO_LEVEL)/hand
PARTITION_VIEWS = $(foreach level,fse_lane fse_front,$(BUILD)/views/$(level).lef $(foreach corner,$(CORNERS),$(BUILD)/views/$(level)_$(corner).lib))

.PHONY: eco-views handoff-eco flat-timing-eco clock-report-eco

$(ECO_HAND)/linked.txt: $(ECO_LEVEL)/final.odb $(PARTITION_VIEWS)
	rm -rf $(ECO_HAND) $(ECO_VIEWS) && mkdir -p $(ECO_HAND) $(ECO_VIEWS)
	ln -s ../final.odb $(ECO_HAND)/final.odb
	ln -s ../final.odb $(ECO_HAND)/2_power.odb
	ln -s ../final.spef $(ECO_HAND)/final.spef
	for view in $(PARTITION_VIEWS); do ln -s $$(realpath $$view) $(ECO_VIEWS)/; done
	echo "$(ECO_LEVEL)/final.odb" > $@

$(ECO_VIEWS)/fse_tile.lef: $(ECO_HAND)/linked.txt flow/scripts/abstract.tcl
	LEVEL=fse_tile BUILD_DIR=$(ECO_HAND) $(PNR_CMD) flow/scripts/abstract.tcl > $(ECO_HAND)/abstract.log 2>&1 || (tail -30 $(ECO_HAND)/abstract.log; exit 1)

define eco_view_rule
$$(ECO_VIEWS)/fse_tile_$(1).lib: $$(ECO_HAND)/linked.txt flow/scripts/views.tcl
	SIGNOFF_MODE=func VIEW_CORNER=$(1) LEVEL=fse_tile BUILD_DIR=$$(ECO_HAND) $$(PNR_CMD) flow/scripts/views.tcl > $$(ECO_HAND)/views_$(1).log 2>&1 \
	  || (tail -30 $$(ECO_HAND)/views_$(1).log; exit 1)
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_view_rule,$(corner))))

define eco_sdc_rule
$$(ECO_HAND)/handoff_$(1).sdc: $$(ECO_HAND)/linked.txt flow/scripts/handoff_sdc.tcl flow/sdc/fse_tile.sdc
	SIGNOFF_MODE=$(1) LEVEL=fse_tile BUILD_DIR=$$(ECO_HAND) $$(PNR_CMD) flow/scripts/handoff_sdc.tcl > $$(ECO_HAND)/handoff_sdc_$(1).log 2>&1 \
	  || (tail -30 $$(ECO_HAND)/handoff_sdc_$(1).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call eco_sdc_rule,$(mode))))

eco-views: $(ECO_VIEWS)/fse_tile.lef $(foreach corner,$(CORNERS),$(ECO_VIEWS)/fse_tile_$(corner).lib)

# HAND-OFF OF REVISION 1
# The ECO'd tile's GDS, abstract, Liberty, netlist, SPEF and constraints, and release 1.0's
# partition views, with a manifest, laid out as release 1.0's hand-off.
HANDOFF_ECO := $(BUILD)/handoff_eco

handoff-eco: eco-views $(foreach mode,$(HANDOFF_MODES),$(ECO_HAND)/handoff_$(mode).sdc) handoff
	rm -rf $(HANDOFF_ECO) && mkdir -p $(HANDOFF_ECO)
	cp -r $(HANDOFF)/fse_lane $(HANDOFF)/fse_front $(HANDOFF_ECO)/
	mkdir -p $(HANDOFF_ECO)/fse_tile
	cp $(ECO_LEVEL)/final.gds $(HANDOFF_ECO)/fse_tile/fse_tile.gds
	cp $(ECO_LEVEL)/final.v $(HANDOFF_ECO)/fse_tile/fse_tile.v
	cp $(ECO_VIEWS)/fse_tile.lef $(HANDOFF_ECO)/fse_tile/
	for corner in $(CORNERS); do \
	  cp $(ECO_VIEWS)/fse_tile_$$corner.lib $(HANDOFF_ECO)/fse_tile/ || exit 1; \
	  cp $(ECO_LEVEL)/final.spef $(HANDOFF_ECO)/fse_tile/fse_tile_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do cp $(ECO_HAND)/handoff_$$mode.sdc $(HANDOFF_ECO)/fse_tile/fse_tile_$$mode.sdc || exit 1; done
	python3 scripts/handoff_manifest.py $(HANDOFF_ECO) --levels "$(LEVELS)" --corners "$(CORNERS)" --modes "$(HANDOFF_MODES)"

# FLAT TIMING AND CLOCKS OF THE ECO'D TILE
# Release 1.0's scripts, with the ECO'd tile in the top's place.
ECO_FLAT_INPUT := $(ECO_LEVEL)/flat_input

$(ECO_FLAT_INPUT)/linked.txt: $(ECO_LEVEL)/final.odb
	rm -rf $(ECO_FLAT_INPUT) && mkdir -p $(ECO_FLAT_INPUT)
	ln -s $$(realpath $(BUILD)/fse_lane) $$(realpath $(BUILD)/fse_front) $$(realpath $(BUILD)/views) $(ECO_FLAT_INPUT)/
	ln -s $$(realpath $(ECO_LEVEL)) $(ECO_FLAT_INPUT)/fse_tile
	echo "$(ECO_LEVEL)" > $@

flat-timing-eco: $(ECO_FLAT_INPUT)/linked.txt
	$(MAKE) flat-timing FLAT_INPUT=$(ECO_FLAT_INPUT) FLAT_OUTPUT=$(ECO_LEVEL)/flat HANDOFF=$(HANDOFF_ECO)

clock-report-eco: $(ECO_FLAT_INPUT)/linked.txt
	$(MAKE) clock-report FLAT_INPUT=$(ECO_FLAT_INPUT) CLOCK_OUTPUT=$(ECO_LEVEL)/clock

# DROP PER RAIL OF THE ECO'D TILE
.PHONY: ir-budget-eco
ir-budget-eco:
	python3 scripts/ir_budget.py --top fse_tile-eco $(BUILD)/signoff/fse_tile-eco $(BUILD)/signoff/fse_lane $(BUILD)/signoff/fse_front

# PICTURE
# The ECO'd tile with the cells that the ECO added marked, drawn from its GDS and DEF.
.PHONY: picture-eco
picture-eco: $(ECO_LEVEL)/picture.png

$(ECO_LEVEL)/picture.png: $(ECO_LEVEL)/final.odb $(BUILD)/fse_tile/final.odb eco/picture_eco.py
	$(PYTHON_EXE) eco/picture_eco.py $(ECO_LEVEL)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp $(ECO_LEVEL)/final.def \
	  $(BUILD)/fse_tile/final.def $@ 900
