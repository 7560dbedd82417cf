# PROJECT CHECKS
# Each check prints one line an item and a summary line, and fails on any miss or when it cannot run.
CHECKS ?= /var/cache/moray-build/checks
CHECK_THREADS ?= 4

.PHONY: checks netlists equivalence fourstate scan-shift vt-share test-checks

checks: equivalence fourstate scan-shift vt-share
netlists: $(addprefix netlist-,$(LEVELS))

# LAST NETLISTS
# The checks take the layouts as the flow left them and never start a flow stage, so that they do
# not race a flow run in the same folders. The routed netlist counts once it is newer than the
# placed database, and the placed netlist is written from that database when it is missing or older.
last_netlist = $(BUILD)/$(1)/$$(if [ -f $(BUILD)/$(1)/final.v ] && [ ! $(BUILD)/$(1)/final.v -ot $(BUILD)/$(1)/placed.odb ]; then echo final.v; else echo placed.v; fi)

netlist-%: THREADS = $(CHECK_THREADS)
netlist-%:
	@test -f $(BUILD)/$*/placed.odb || { echo "FAIL $*: no placed database $(BUILD)/$*/placed.odb"; exit 1; }
	@if [ ! -f $(BUILD)/$*/placed.v ] || [ $(BUILD)/$*/placed.odb -nt $(BUILD)/$*/placed.v ]; then \
	  echo "write_netlist $*" >> $(BUILD)/$*/runtime.txt; \
	  LEVEL=$* BUILD_DIR=$(BUILD)/$* $(MEASURE) $(PNR_CMD) flow/scripts/write_netlist.tcl > $(BUILD)/$*/write_netlist.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/write_netlist.log; exit 1; }; \
	fi

# EQUIVALENCE
# The last netlist of each level against the RTL, with scan held off.
EQCHECK_RUN = RTL="$(RTL)" BLACKBOXES_fse_tile="$(BLACKBOXES_fse_tile)" THREADS=$(CHECK_THREADS) \
  tools/eqcheck/eqcheck.sh $(CHECKS)/eqcheck

equivalence: netlists
	@$(EQCHECK_RUN) $(foreach level,$(LEVELS),$(level) $(call last_netlist,$(level)))

equivalence-%: netlist-%
	@$(EQCHECK_RUN) $* $(call last_netlist,$*)

# FOUR-STATE SIMULATION
# The tile RTL from an unknown start through the testbench's directed case.
fourstate:
	@RTL="$(RTL)" THREADS=$(CHECK_THREADS) tools/fourstate/fourstate.sh $(CHECKS)/fourstate +case=directed

# SCAN SHIFT
# Every chain of every level, partitions first so that the top takes their chains.
scan-shift: netlists
	@THREADS=$(CHECK_THREADS) tools/fourstate/scan_shift.sh $(CHECKS)/scan_shift \
	  $(foreach level,$(LEVELS),$(level) $(call last_netlist,$(level)))

# SLVT SHARE
vt-share: netlists
	@python3 scripts/vt_share.py $(foreach level,$(LEVELS),$(level)=$(call last_netlist,$(level)))

# TESTS OF THE CHECKS
test-checks:
	python3 -m pytest -q tests/checks tools/eqcheck tools/fourstate

# REVISION 1
# The ECO's netlist against the patched RTL, the patched RTL's four-state start on the patched bench,
# its chains behind the partitions' and its SLVT share, each in work folders of its own.
ECO_CHECK_RTL = $(addprefix $(BUILD)/eco/src/,$(RTL))
ECO_NETLIST := $(BUILD)/fse_tile_eco/final.v

.PHONY: eco-checks equivalence-eco fourstate-eco scan-shift-eco vt-share-eco

eco-checks: equivalence-eco fourstate-eco scan-shift-eco vt-share-eco

equivalence-eco: eco-sources
	@RTL="$(ECO_CHECK_RTL)" BLACKBOXES_fse_tile="$(BLACKBOXES_fse_tile)" THREADS=$(CHECK_THREADS) \
	  tools/eqcheck/eqcheck.sh $(CHECKS)/eqcheck_eco fse_tile $(ECO_NETLIST)

fourstate-eco: eco-sources
	@RTL="$(ECO_CHECK_RTL)" BENCH=$(BUILD)/eco/src/tb/fse_tile_tb.sv THREADS=$(CHECK_THREADS) \
	  tools/fourstate/fourstate.sh $(CHECKS)/fourstate_eco +case=directed +cases_dir=$(BUILD)/eco/src/tests/cases

scan-shift-eco: netlist-fse_lane netlist-fse_front
	@THREADS=$(CHECK_THREADS) tools/fourstate/scan_shift.sh $(CHECKS)/scan_shift_eco \
	  $(foreach level,fse_lane fse_front,$(level) $(call last_netlist,$(level))) fse_tile $(ECO_NETLIST)

vt-share-eco: netlist-fse_lane netlist-fse_front
	@python3 scripts/vt_share.py $(foreach level,fse_lane fse_front,$(level)=$(call last_netlist,$(level))) fse_tile=$(ECO_NETLIST)
