# Gorget-L2S

SHELL := bash
.DEFAULT_GOAL := synth

include tools/tools.mk
include $(wildcard mk/*.mk)

.PHONY: synth
synth: synth-bank synth-slice

# Sign-off of the sources and the testbench
.PHONY: signoff-design-bank signoff-design-slice
signoff-design-bank:
	signoff run signoff/l2s_bank.toml --only lock,design,bench --out build/ci/signoff-design-bank

signoff-design-slice:
	signoff run signoff/l2s_slice.toml --only lock,design,bench --out build/ci/signoff-design-slice

# Constraints and taps before routing: the bank on its placed layout, the top on its netlist
BANK_PLACED_DEF ?= build/l2s_bank/pnr/9_repair.def

.PHONY: early-bank early-slice
early-bank:
	@test -f $(BANK_PLACED_DEF) || { echo "no placed bank at $(BANK_PLACED_DEF)"; exit 1; }
	signoff run signoff/l2s_bank.toml --early $(BANK_PLACED_DEF) --out build/ci/early-bank

early-slice: build/l2s_slice/synth/synth.v
	signoff run signoff/l2s_slice.toml --early build/l2s_slice/synth/synth.v --out build/ci/early-slice

# Continuous integration, in this order because each placement step needs the synthesis before it
CI_CHECKS := tools-present signoff-design-slice signoff-design-bank synth-bank synth-slice place-bank check-floorplan-bank \
  equiv-bank early-bank early-slice

.PHONY: ci
ci:
	@scripts/run_checks.sh $(CI_CHECKS)
