# Gorget-L2S

SHELL := bash
.DEFAULT_GOAL := synth

include tools/tools.mk
include $(wildcard mk/*.mk)

.PHONY: synth
synth: synth-bank synth-slice

# Sign-off of the sources and the testbench, each run in its own folder
SIGNOFF_OUT := build/ci

.PHONY: signoff-design-bank signoff-design-slice
signoff-design-bank:
	signoff run signoff/l2s_bank.toml --only lock,design,bench -j 2 --out $(SIGNOFF_OUT)/signoff-design-bank

signoff-design-slice:
	signoff run signoff/l2s_slice.toml --only lock,design,bench -j 2 --out $(SIGNOFF_OUT)/signoff-design-slice

.PHONY: signoff-mutants-slice signoff-coverage-bank signoff-coverage-slice
signoff-mutants-slice:
	signoff run signoff/l2s_slice.toml --only mutants -j 8 --out $(SIGNOFF_OUT)/signoff-mutants-slice

signoff-coverage-bank:
	signoff run signoff/l2s_bank.toml --only coverage -j 2 --out $(SIGNOFF_OUT)/signoff-coverage-bank

signoff-coverage-slice:
	signoff run signoff/l2s_slice.toml --only coverage -j 2 --out $(SIGNOFF_OUT)/signoff-coverage-slice

# Constraints and taps before routing: the bank on its placed layout, the top on its netlist
BANK_PLACED_DEF ?= build/l2s_bank/pnr/9_repair.def

.PHONY: early-bank early-slice
early-bank:
	@test -f $(BANK_PLACED_DEF) || { echo "no placed bank at $(BANK_PLACED_DEF)"; exit 1; }
	signoff run signoff/l2s_bank.toml --early $(BANK_PLACED_DEF) -j 2 --out $(SIGNOFF_OUT)/early-bank

early-slice: build/l2s_slice/synth/synth.v
	signoff run signoff/l2s_slice.toml --early build/l2s_slice/synth/synth.v -j 2 --out $(SIGNOFF_OUT)/early-slice

# Reference model
.PHONY: model-self-test
model-self-test:
	python3 model/l2s_ref.py --self-test

# Continuous integration: each check as TARGET:CHECKS_BEFORE_IT, the rest run side by side
CI_CHECKS := tools-present signoff-mutants-slice signoff-design-slice signoff-design-bank \
  signoff-coverage-slice signoff-coverage-bank model-self-test eco-model-self-test test-check-floorplan \
  synth-bank synth-slice place-bank:synth-bank check-floorplan-bank:place-bank equiv-bank:place-bank \
  early-bank:place-bank early-slice:synth-slice,place-bank

.PHONY: ci
ci:
	@scripts/run_checks.sh $(CI_CHECKS)
