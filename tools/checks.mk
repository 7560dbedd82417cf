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
