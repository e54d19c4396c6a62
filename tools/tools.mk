# Tool commands

RTL_FILES := $(wildcard rtl/*.sv)
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc)

# Synthesis of each level
build/%/synth/synth.v: $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	@echo "synthesizing $*"
	@gatesyn tools/synth.tcl $* $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@echo "source $(CURDIR)/constraints/$*_func.sdc" > $(@D)/synth.sdc

.PHONY: synth-bank synth-slice synth-bank-depths
synth-bank: build/l2s_bank/synth/synth.v
	@cat build/l2s_bank/synth/summary.txt

synth-slice: build/l2s_slice/synth/synth.v
	@cat build/l2s_slice/synth/summary.txt

# Bank size at the ends of the accepted table depths, for choosing TXN_DEPTH only
synth-bank-depths:
	@for depth in 8 16 24; do \
	  folder=build/l2s_bank/depth_$$depth; \
	  mkdir -p $$folder; \
	  gatesyn tools/synth.tcl l2s_bank $$folder $(RTL_FILES) TXN_DEPTH=$$depth > $$folder/synth.log 2>&1 || exit 1; \
	  echo "TXN_DEPTH=$$depth $$(cat $$folder/summary.txt)"; \
	done
