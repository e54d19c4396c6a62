# Gorget-L2S

SHELL := bash
.DEFAULT_GOAL := synth

include tools/tools.mk
include $(wildcard mk/*.mk)

.PHONY: synth
synth: synth-bank synth-slice
