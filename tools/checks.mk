# Four-state reset check in poppy

XCHECK_BENCH := tests/xcheck/l2s_xcheck_tb.sv
XCHECK_SEED ?= 1
# The RTL folder that the check reads: the ECO revision's patched copy in its own run
XCHECK_RTL ?= rtl

# Simulate an RTL folder from an unknown start; poppy starts every variable at X unless told otherwise
# $(1) RTL folder, $(2) build folder
define xcheck_command
mkdir -p $(2) && ls $(1)/*.sv sim/macros/*.sv sim/cells/*.sv $(XCHECK_BENCH) > $(2)/files.f && \
  poppy sim -f $(2)/files.f --top l2s_xcheck_tb --seed $(XCHECK_SEED) --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS)
endef

.PHONY: xcheck test-xcheck
xcheck:
	@mkdir -p $(CHECK_BUILD)/xcheck
	@($(call xcheck_command,$(XCHECK_RTL),$(CHECK_BUILD)/xcheck)) 2>&1 | tee $(CHECK_BUILD)/xcheck/run.log | grep -v 'warning:'; \
	  exit $${PIPESTATUS[0]}

# Bad input: a copy of the RTL with the reset of the arrival buffers' count taken out
XCHECK_CASE := tests/cases/xcheck_no_reset

test-xcheck:
	@rm -rf $(CHECK_BUILD)/xcheck_bad
	@mkdir -p $(CHECK_BUILD)/xcheck_bad
	@cp -r rtl $(CHECK_BUILD)/xcheck_bad/rtl
	@patch -s -d $(CHECK_BUILD)/xcheck_bad -p1 < $(XCHECK_CASE)/skid_count_reset.patch
	$(call expect_failure,$(call xcheck_command,$(CHECK_BUILD)/xcheck_bad/rtl,$(CHECK_BUILD)/xcheck_bad),\
	  $(CHECK_BUILD)/xcheck_bad/run.log,$(XCHECK_CASE)/expected.txt)
