# Flat timing and clock insertion of the slice on the sign-off runs' routed data

FLAT_BUILD := build/flat
FLAT_TOP_OUT ?= $(SIGNOFF_SLICE_OUT)
FLAT_BANK_OUT ?= $(SIGNOFF_BANK_OUT)
FLAT_JOBS ?= 2
FLAT := python3 scripts/flat_timing.py
FLAT_DATA = --top $(FLAT_TOP_OUT) --bank $(FLAT_BANK_OUT)

.PHONY: flat-timing clock-insertion test-flat-timing test-clock-insertion
flat-timing:
	@$(FLAT) timing $(FLAT_DATA) --jobs $(FLAT_JOBS) --out $(FLAT_BUILD)/timing

clock-insertion:
	@$(FLAT) insertion $(FLAT_DATA) --insertion-limit 595 --skew-limit 100 --out $(FLAT_BUILD)/insertion

# Flat timing must fail on a period ten times too short and on a bank run that is missing
FLAT_CASE := tests/cases/flat_timing

test-flat-timing:
	$(call expect_failure,$(FLAT) timing $(FLAT_DATA) --modes func --corners SS \
	  --sdc func=$(FLAT_CASE)/l2s_slice_func_short.sdc --out $(FLAT_BUILD)/test_short,$(FLAT_BUILD)/test_short.log,$(FLAT_CASE)/expected.txt)
	$(call expect_failure,$(FLAT) timing --top $(FLAT_TOP_OUT) --bank $(FLAT_CASE)/absent --modes func --corners SS \
	  --out $(FLAT_BUILD)/test_missing,$(FLAT_BUILD)/test_missing.log,$(FLAT_CASE)/expected_missing.txt)

# Clock insertion must fail on a limit below what the slice measures
INSERTION_CASE := tests/cases/clock_insertion

test-clock-insertion:
	$(call expect_failure,$(FLAT) insertion $(FLAT_DATA) --insertion-limit $$(cat $(INSERTION_CASE)/limit_ps.txt) \
	  --skew-limit 100 --out $(FLAT_BUILD)/test_insertion,$(FLAT_BUILD)/test_insertion.log,$(INSERTION_CASE)/expected.txt)
