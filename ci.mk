# CONTINUOUS INTEGRATION
# Everything a landing must pass, from a clean checkout. The flow runs as far as FLOW_END at every level.
FLOW_END ?= place
CI_OUT := $(BUILD)/signoff
SIGNOFF := signoff

.PHONY: ci ci-checks-tests ci-sources ci-model ci-bench ci-partitions ci-flow ci-early ci-slack ci-eqcheck

ci: ci-sources ci-model ci-checks-tests ci-bench ci-partitions ci-flow ci-early ci-slack ci-eqcheck
	@echo "ci: every stage passed"

ci-sources:
	python3 scripts/design_json.py --check
	rm -rf $(BUILD)/cases-check && mkdir -p $(BUILD)/cases-check
	python3 model/gen_cases.py $(BUILD)/cases-check > /dev/null
	diff -r -q $(BUILD)/cases-check tests/cases
	python3 -m docutils --halt=2 doc/plan.rst /dev/null
	python3 -m docutils --halt=2 doc/interface.rst /dev/null
	python3 -m docutils --halt=2 doc/design_review.rst /dev/null

ci-model:
	python3 -m pytest -q model

ci-bench:
	$(SIGNOFF) run signoff/fse_tile.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_fse_tile

ci-partitions:
	$(SIGNOFF) run signoff/fse_front.toml --only lock,design,bench --out $(CI_OUT)/ci_fse_front
	$(SIGNOFF) run signoff/fse_lane.toml --only lock,design,bench --out $(CI_OUT)/ci_fse_lane

ci-flow:
	$(MAKE) $(FLOW_END)

ci-early: ci-flow
	$(SIGNOFF) run signoff/fse_lane.toml --early $(BUILD)/fse_lane/placed.def --out $(CI_OUT)/early_fse_lane
	$(SIGNOFF) run signoff/fse_front.toml --early $(BUILD)/fse_front/placed.def --out $(CI_OUT)/early_fse_front
	$(SIGNOFF) run signoff/fse_tile.toml --early $(BUILD)/fse_tile/placed.def --out $(CI_OUT)/early_fse_tile

ci-slack: ci-flow
	python3 scripts/slack_check.py fse_lane placed setup
	python3 scripts/slack_check.py fse_front placed setup
	python3 scripts/slack_check.py fse_tile placed setup

ci-eqcheck: ci-flow
	$(MAKE) eqcheck-fse_lane eqcheck-fse_front eqcheck-fse_tile

ci-checks-tests:
	$(MAKE) test-checks
