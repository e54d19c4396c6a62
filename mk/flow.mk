# Layout stages up to placement

FLOW_THREADS := 4
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(FLOW_THREADS)

include tools/flow_tools.mk

FLOW_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_taps 6_scan_swap 7_place 8_scan_stitch 9_repair 10_report
FLOW_COMMON := flow/common.tcl flow/settings.py
FLOW_PYTHON := flow/design_db.py flow/settings.py

# Each stage: its script, its own inputs and its outputs in the level's folder
STAGE_1_floorplan := flow/1_floorplan.tcl
STAGE_1_floorplan_OUT := 1_floorplan.odb 1_floorplan.def 1_floorplan.v
STAGE_2_macros_AFTER := 1_floorplan
STAGE_2_macros := flow/macros.py
STAGE_2_macros_OUT := 2_macros.def
STAGE_3_pins_AFTER := 2_macros
STAGE_3_pins := flow/pins.py
STAGE_3_pins_OUT := 3_pins.def
STAGE_4_grid_AFTER := 3_pins
STAGE_4_grid := flow/4_grid.tcl
STAGE_4_grid_OUT := 4_grid.odb 4_grid.def 4_grid.v
STAGE_5_taps_AFTER := 4_grid
STAGE_5_taps := flow/5_taps.tcl
STAGE_5_taps_OUT := 5_taps.odb 5_taps.def 5_taps.v
STAGE_6_scan_swap_AFTER := 5_taps
STAGE_6_scan_swap := flow/scan_swap.py
STAGE_6_scan_swap_OUT := 6_scan_swap.def
STAGE_7_place_AFTER := 6_scan_swap
STAGE_7_place := flow/7_place.tcl
STAGE_7_place_OUT := 7_place.odb 7_place.def 7_place.v
STAGE_8_scan_stitch_AFTER := 7_place
STAGE_8_scan_stitch := flow/scan_stitch.py
STAGE_8_scan_stitch_OUT := 8_scan_stitch.def scan_chains.json
STAGE_9_repair_AFTER := 8_scan_stitch
STAGE_9_repair := flow/9_repair.tcl
STAGE_9_repair_OUT := 9_repair.odb 9_repair.def 9_repair.v
STAGE_10_report_AFTER := 9_repair
STAGE_10_report := flow/10_report.tcl
STAGE_10_report_OUT := reports/placed_summary.json
STAGE_11_abstract_AFTER := 9_repair
STAGE_11_abstract := flow/11_abstract.tcl
STAGE_11_abstract_OUT := l2s_bank.lef l2s_bank.lib

# Run one stage of one level; the stage decides from its inputs' hashes whether to run
# $(1) level prefix, $(2) stage, $(3) previous stage or empty
define flow_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@python3 flow/run_stage.py --dir $$($(1)_DIR) --stage $(2) \
	  --inputs $$(STAGE_$(2)) $$(if $$(filter %.tcl,$$(STAGE_$(2))),$$(FLOW_COMMON),$$(FLOW_PYTHON)) $$($(1)_SETTINGS) \
	    $$(if $(3),$$(addprefix $$($(1)_DIR)/,$$(filter %.def,$$(STAGE_$(3)_OUT))),$$($(1)_NETLIST)) \
	    $$(if $$(filter %.tcl,$$(STAGE_$(2))),$$($(1)_SDC_FILES)) $$($(1)_EXTRA_LEFS) \
	  --outputs $$(STAGE_$(2)_OUT) -- \
	  env FLOW_DIR=$$($(1)_DIR) FLOW_SETTINGS=$$($(1)_SETTINGS) FLOW_NETLIST=$$($(1)_NETLIST) FLOW_SDC=$$($(1)_SDC) \
	    FLOW_EXTRA_LEFS="$$($(1)_EXTRA_LEFS)" FLOW_EXTRA_LIBS="$$($(1)_EXTRA_LIBS)" \
	    $$(if $$(filter %.tcl,$$(STAGE_$(2))),$$(PNR),$$(OPENROAD_PYTHON)) $$(STAGE_$(2))
endef

define flow_level
$(foreach stage,$(2),$(eval $(call flow_stage,$(1),$(stage),$(STAGE_$(stage)_AFTER))))
endef

# Bank partition
bank_DIR ?= build/l2s_bank/pnr
bank_SETTINGS := flow/l2s_bank.json
bank_NETLIST ?= build/l2s_bank/synth/synth.v
bank_SDC ?= constraints/l2s_bank_func.sdc
bank_SDC_FILES = $(bank_SDC) $(dir $(bank_SDC))l2s_bank.sdc $(dir $(bank_SDC))l2s_bank_views.sdc
$(eval $(call flow_level,bank,$(FLOW_STAGES) 11_abstract))

.PHONY: place-bank
place-bank: bank-10_report bank-11_abstract
	@cat $(bank_DIR)/reports/placed_summary.json

# Floorplan and scan targets of each placed level
CHECK_FLOORPLAN := $(OPENROAD_PYTHON) scripts/check_floorplan.py

.PHONY: check-floorplan-bank check-floorplan-slice
check-floorplan-bank check-floorplan-slice: check-floorplan-%: %-9_repair
	@FLOW_EXTRA_LEFS="$($*_EXTRA_LEFS)" $(CHECK_FLOORPLAN) --settings $($*_SETTINGS) --def $($*_DIR)/9_repair.def 2>&1 \
	  | grep -v '^\[INFO' ; exit $${PIPESTATUS[0]}

# The check must fail on a deliberately bad floorplan, naming each planted fault
FLOORPLAN_CASE := tests/cases/check_floorplan

.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p build/check_floorplan
	@if $(CHECK_FLOORPLAN) --settings $(bank_SETTINGS) --def $(FLOORPLAN_CASE)/bad_bank.def > build/check_floorplan/bad_bank.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@missing=0; while read -r expected; do \
	  if grep -qF "FAIL  $$expected" build/check_floorplan/bad_bank.log; then echo "caught: $$expected"; \
	  else echo "missed: $$expected"; missing=1; fi; \
	done < $(FLOORPLAN_CASE)/expected.txt; exit $$missing

# Picture of each placed level
.PHONY: picture-bank picture-slice
picture-bank picture-slice: picture-%: %-9_repair
	@mkdir -p $($*_DIR)/pictures
	@QT_QPA_PLATFORM=offscreen FLOW_EXTRA_LEFS="$($*_EXTRA_LEFS)" PICTURE_DEF=$($*_DIR)/9_repair.def \
	  PICTURE_PNG=$($*_DIR)/pictures/9_repair.png openroad -gui -no_splash -exit flow/picture.tcl > $($*_DIR)/logs/picture.log 2>&1
	@echo "wrote $($*_DIR)/pictures/9_repair.png"

# Small picture of the routed bank for the README
.PHONY: picture-readme
picture-readme:
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/l2s_bank/pnr/final.def PICTURE_WIDTH=640 \
	  PICTURE_PNG=doc/images/l2s_bank_routed.png openroad -gui -no_splash -exit flow/picture.tcl > build/picture-readme.log 2>&1
	@echo "wrote doc/images/l2s_bank_routed.png"

# Picture of the routed top, with the banks as abstracts and the crossing wires on M7
.PHONY: picture-slice-routed
picture-slice-routed:
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen FLOW_EXTRA_LEFS="$(slice_EXTRA_LEFS)" PICTURE_DEF=$(slice_DIR)/final.def PICTURE_WIDTH=1000 \
	  PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" PICTURE_PNG=doc/images/l2s_slice_routed.png \
	  openroad -gui -no_splash -exit flow/picture.tcl > build/picture-slice.log 2>&1
	@echo "wrote doc/images/l2s_slice_routed.png"

# Top, placed on the routed bank's abstract and slow view
slice_DIR ?= build/l2s_slice/pnr
slice_SETTINGS := flow/l2s_slice.json
slice_NETLIST ?= build/l2s_slice/synth/synth.v
slice_SDC ?= constraints/l2s_slice_func.sdc
slice_SDC_FILES = $(slice_SDC) $(dir $(slice_SDC))l2s_slice.sdc
slice_EXTRA_LEFS := $(bank_DIR)/views/l2s_bank.lef
slice_EXTRA_LIBS := $(bank_DIR)/views/l2s_bank_ss.lib
$(eval $(call flow_level,slice,$(FLOW_STAGES)))
slice-1_floorplan: views-bank

.PHONY: place-slice
place-slice: slice-10_report
	@cat $(slice_DIR)/reports/placed_summary.json
