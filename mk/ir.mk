# Static IR drop of the bank and the top against the whole limit

IR_BANK_REPORT ?= $(SIGNOFF_BANK_OUT)/report.json
IR_TOP_REPORT ?= $(SIGNOFF_SLICE_OUT)/report.json
IR_CASE := tests/cases/ir_sum

.PHONY: ir-sum test-ir-sum
ir-sum:
	@python3 scripts/ir_sum.py --bank $(IR_BANK_REPORT) --top $(IR_TOP_REPORT)

# The sum must fail over the limit, on a figure that is missing and on a report that is missing
test-ir-sum:
	$(call expect_failure,python3 scripts/ir_sum.py --bank $(IR_CASE)/bank_report.json \
	  --top $(IR_CASE)/top_report.json,$(CHECK_BUILD)/ir_sum/bad.log,$(IR_CASE)/expected.txt)
	$(call expect_failure,python3 scripts/ir_sum.py --bank $(IR_CASE)/bank_report.json \
	  --top $(IR_CASE)/absent/report.json,$(CHECK_BUILD)/ir_sum/missing.log,$(IR_CASE)/expected_missing.txt)

# Bump feed points of the top's sign-off, from the top's grid
.PHONY: bump-sources
bump-sources: slice-4_grid
	@python3 scripts/bump_sources.py --def $(slice_DIR)/4_grid.def --config signoff/l2s_slice.toml \
	  --offset-um VSS=0 --offset-um VDD=25
