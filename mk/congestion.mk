# Probabilistic congestion estimate

CONGESTION := python3 scripts/congestion_estimate.py
CONGESTION_DIR := build/congestion
CONGESTION_CASE := tests/cases/congestion
CONGESTION_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Estimate the placed top; signals route on M2 to M7, and the banks leave only M7 free
SLICE_CONGESTION_DEF ?= $(slice_DIR)/7_place.def

.PHONY: congestion-slice
congestion-slice:
	@test -f $(SLICE_CONGESTION_DEF) || { echo "no placed top at $(SLICE_CONGESTION_DEF)"; exit 1; }
	@mkdir -p $(CONGESTION_DIR)
	$(CONGESTION) --def $(SLICE_CONGESTION_DEF) --lef $(CONGESTION_LEFS) $(slice_EXTRA_LEFS) --layers M2-M7 \
	  --json $(CONGESTION_DIR)/slice.json --png $(CONGESTION_DIR)/slice.png

# Route counts against an enumeration, the hand-counted case, and the bad input that must be rejected
.PHONY: test-congestion
test-congestion:
	@mkdir -p $(CONGESTION_DIR)
	@$(CONGESTION) --check-counts 4 --detour 2
	@$(CONGESTION) --def $(CONGESTION_CASE)/case.def --lef $(CONGESTION_CASE)/tech.lef --layers M1-M2 --bin-um 10 \
	  --detour 0 --expect $(CONGESTION_CASE)/expected.json > $(CONGESTION_DIR)/case.log || { cat $(CONGESTION_DIR)/case.log; exit 1; }
	@grep -E "^(match|MISMATCH)" $(CONGESTION_DIR)/case.log
	@if $(CONGESTION) --def $(CONGESTION_CASE)/bad.def --lef $(CONGESTION_CASE)/tech.lef --layers M1-M2 --bin-um 10 \
	  > $(CONGESTION_DIR)/bad.log 2>&1; then echo "the estimate accepted bad.def"; exit 1; fi
	@grep -q "names component tap_missing" $(CONGESTION_DIR)/bad.log || { cat $(CONGESTION_DIR)/bad.log; exit 1; }
	@echo "bad.def rejected: $$(grep error $(CONGESTION_DIR)/bad.log)"
