# CONTINUOUS INTEGRATION
# Everything a landing must pass, from a clean checkout. The flow runs at full size through
# detailed routing, the ECO and the final stage at every level.
CI_OUT := $(BUILD)/signoff
SIGNOFF := signoff

.PHONY: ci ci-netlist-checks ci-checks-tests ci-sources ci-model ci-bench ci-partitions ci-flow ci-early ci-slack ci-final ci-slack-selftest ci-equivalence

ci: ci-sources ci-model ci-checks-tests ci-bench ci-partitions ci-flow ci-early ci-slack ci-final ci-equivalence ci-netlist-checks
	@echo "ci: every stage passed"

ci-sources:
	python3 scripts/design_json.py --check
	rm -rf $(BUILD)/cases-check && mkdir -p $(BUILD)/cases-check
	python3 model/gen_cases.py $(BUILD)/cases-check > /dev/null
	diff -r -q $(BUILD)/cases-check tests/cases
	python3 -m docutils --halt=2 doc/plan.rst /dev/null
	python3 -m docutils --halt=2 doc/interface.rst /dev/null
	python3 -m docutils --halt=2 doc/design_review.rst /dev/null
	python3 -m docutils --halt=2 doc/integration.rst /dev/null

ci-model:
	python3 -m pytest -q model

ci-bench:
	$(SIGNOFF) run signoff/fse_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_fse_tile

ci-partitions:
	$(SIGNOFF) run signoff/fse_front.toml --only lock,design,bench --out $(CI_OUT)/ci_fse_front
	$(SIGNOFF) run signoff/fse_lane.toml --only lock,design,bench --out $(CI_OUT)/ci_fse_lane

# The placed stage of every level leaves its picture and floorplan check, and the early sign-off
# runs read its DEF. The run time of the whole flow goes to flow_time.txt.
ci-flow:
	@mkdir -p $(BUILD)
	/usr/bin/time -f "%e s" -o $(BUILD)/flow_time.txt sh -c '$(MAKE) place && $(MAKE) flow'
	@echo "flow: $$(cat $(BUILD)/flow_time.txt)"

ci-early: ci-flow
	$(SIGNOFF) run signoff/fse_lane.toml --early $(BUILD)/fse_lane/placed.def --out $(CI_OUT)/early_fse_lane
	$(SIGNOFF) run signoff/fse_front.toml --early $(BUILD)/fse_front/placed.def --out $(CI_OUT)/early_fse_front
	$(SIGNOFF) run signoff/fse_tile.toml --early $(BUILD)/fse_tile/placed.def --out $(CI_OUT)/early_fse_tile

ci-slack: ci-flow
	python3 scripts/slack_check.py --build $(BUILD) fse_lane placed setup
	python3 scripts/slack_check.py --build $(BUILD) fse_front placed setup
	python3 scripts/slack_check.py --build $(BUILD) fse_tile placed setup

# Setup, hold, router violations and unrouted nets of every level's final stage, each held to
# none unless signoff/pending lists it. The self-test first feeds the check a bad stage, which
# it must fail.
ci-final: ci-flow ci-slack-selftest
	python3 scripts/slack_check.py --build $(BUILD) fse_lane final setup hold drc unrouted
	python3 scripts/slack_check.py --build $(BUILD) fse_front final setup hold drc unrouted
	python3 scripts/slack_check.py --build $(BUILD) fse_tile final setup hold drc unrouted

SELFTEST := $(BUILD)/slack-selftest
ci-slack-selftest:
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/bad_level
	printf '%s\n' '-3.0   slack (VIOLATED)' > $(SELFTEST)/bad_level/final_setup.rpt
	printf '%s\n' '2.0   slack (MET)' > $(SELFTEST)/bad_level/final_hold.rpt
	printf '%s\n' 'stage final' 'drc 4' 'unrouted_nets na' > $(SELFTEST)/bad_level/final.summary
	python3 scripts/slack_check.py --build $(SELFTEST) bad_level final setup hold drc unrouted > $(SELFTEST)/result.txt; \
	  test $$? -eq 1 || (echo "the final check passed a bad stage"; exit 1)
	grep -q '^FAIL bad_level-final-setup' $(SELFTEST)/result.txt
	grep -q '^PASS bad_level-final-hold' $(SELFTEST)/result.txt
	grep -q '^FAIL bad_level-final-drc' $(SELFTEST)/result.txt
	grep -q '^FAIL bad_level-final-unrouted' $(SELFTEST)/result.txt
	@echo "final check: fails the bad stage as it must"

# A level whose last netlist is not proved equal fails unless signoff/pending lists it as
# LEVEL-final-equivalence, and a listed level that is proved equal fails too, so the list stays true.
ci-equivalence: ci-flow
	@status=0; \
	for level in fse_lane fse_front fse_tile; do \
	  key=$$level-final-equivalence; \
	  if $(MAKE) -s equivalence-$$level; then \
	    if grep -q "^$$key " signoff/pending; then echo "FAIL $$key: proved equal, but signoff/pending still lists it"; status=1; fi; \
	  elif grep -q "^$$key " signoff/pending; then \
	    echo "LISTED $$key: not proved equal, listed in signoff/pending"; \
	  else \
	    echo "FAIL $$key: not proved equal and not listed in signoff/pending"; status=1; \
	  fi; \
	done; \
	exit $$status

ci-checks-tests:
	$(MAKE) test-checks

# The four-state start of the RTL, a shift through every chain of the last netlists and their SLVT share.
ci-netlist-checks: ci-flow
	$(MAKE) fourstate scan-shift vt-share
