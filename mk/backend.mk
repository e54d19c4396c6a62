# Layout stages from the clock tree to the hand-off views and sign-off

BACKEND_COMMON := flow/backend.tcl flow/common.tcl flow/settings.py tools/repair_setup.tcl tools/route_priority.tcl
bank_BACKEND := flow/l2s_bank_backend.json

STAGE_12_cts_AFTER := 9_repair
STAGE_12_cts_OUT := 12_cts.odb 12_cts.def 12_cts.v
STAGE_13_grt_AFTER := 12_cts
STAGE_13_grt_OUT := 13_grt.odb 13_grt.def 13_grt.v 13_grt.guide
STAGE_14_route_AFTER := 13_grt
STAGE_14_route_OUT := 14_route.odb 14_route.def 14_route.v
STAGE_14_fix_AFTER := 14_route
STAGE_14_fix_OUT := 14_fix.odb 14_fix.def 14_fix.v
# The ECO stage's own commands of the place-and-route tool
STAGE_14_fix_EXTRA := tools/route_fix.tcl flow/crossing_detours.py
STAGE_15_finish_AFTER := 14_fix
STAGE_15_finish_OUT := final.odb final.def final.v final.spef

# Run one stage of one level from the database of the stage before it
# $(1) level prefix, $(2) stage, $(3) extra environment, $(4) outputs, $(5) stage name for the log
define backend_stage
	@python3 flow/run_stage.py --dir $$($(1)_DIR) --stage $(5) \
	  --inputs flow/$(2).tcl $$(STAGE_$(2)_EXTRA) $$(BACKEND_COMMON) $$($(1)_SETTINGS) $$($(1)_BACKEND) $$($(1)_SDC_FILES) $$(subst _func,_shift,$$($(1)_SDC)) $$($(1)_BLOCK_LIBS) \
	    $$(addprefix $$($(1)_DIR)/,$$(filter %.odb,$$(STAGE_$$(STAGE_$(2)_AFTER)_OUT))) \
	  --outputs $(4) -- \
	  env FLOW_DIR=$$($(1)_DIR) FLOW_SETTINGS=$$($(1)_SETTINGS) FLOW_SDC=$$($(1)_SDC) \
	    FLOW_BACKEND=$$($(1)_BACKEND) FLOW_EXTRA_LEFS="$$($(1)_EXTRA_LEFS)" FLOW_EXTRA_LIBS="$$($(1)_EXTRA_LIBS)" \
	    FLOW_BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" $(3) \
	    $$(PNR) flow/$(2).tcl
endef

define backend_level
$(foreach stage,12_cts 13_grt 14_route 14_fix 15_finish,
.PHONY: $(1)-$(stage)
$(1)-$(stage): $(1)-$(STAGE_$(stage)_AFTER)
$(call backend_stage,$(1),$(stage),,$(STAGE_$(stage)_OUT),$(stage))
)
endef

$(eval $(call backend_level,bank))

# Views of the routed bank, each corner in a session of its own
VIEW_CORNERS := ss tt ff
STAGE_16_views_AFTER := 15_finish

define view_corner
.PHONY: bank-16_views-$(1)
bank-16_views-$(1): bank-15_finish
$(call backend_stage,bank,16_views,VIEW_CORNER=$(1),views/l2s_bank_$(1).lib,16_views_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

.PHONY: route-bank views-bank
route-bank: bank-15_finish
	@grep -h "routed:" $(bank_DIR)/logs/15_finish.log

# Hand the routed abstract and slow view to the top, in place of the placed abstract of the same pins
views-bank: $(addprefix bank-16_views-,$(VIEW_CORNERS))
	@cp $(bank_DIR)/views/l2s_bank.lef $(bank_DIR)/l2s_bank.lef
	@cp $(bank_DIR)/views/l2s_bank_ss.lib $(bank_DIR)/l2s_bank.lib
	@ls $(bank_DIR)/views

# GDS through KLayout, with the platform's cell layouts; the fakeram views ship no layout
KIT_DIR := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(KIT_DIR)/lef/$(macro).lef)
BANK_CELL_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake(ram|regfile).*

.PHONY: gds-bank
gds-bank: bank-15_finish
	@python3 flow/run_stage.py --dir $(bank_DIR) --stage gds --inputs flow/merge_gds.py $(bank_DIR)/final.def \
	  --outputs final.gds -- \
	  $(PYTHON_EXE) flow/merge_gds.py --def $(bank_DIR)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(BANK_LEFS) --gds $(BANK_CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(bank_DIR)/final.gds

# Whole sign-off of the routed bank, in the background of a working session: 20 to 40 minutes
SIGNOFF_BANK_OUT ?= build/signoff-bank
# --record writes a run's figures into runs/signoff.csv
SIGNOFF_RECORD ?=

.PHONY: signoff-bank
signoff-bank: gds-bank views-bank
	signoff run signoff/l2s_bank.toml --out $(SIGNOFF_BANK_OUT) -j 8 $(SIGNOFF_RECORD)

# Top on the routed bank's abstract, with the bank's views at each corner of the tree and repair
slice_BACKEND := flow/l2s_slice_backend.json
slice_BLOCK_LIBS = $(bank_DIR)/views/l2s_bank_ss.lib $(bank_DIR)/views/l2s_bank_ff.lib
$(eval $(call backend_level,slice))
slice-12_cts: views-bank

.PHONY: route-slice
route-slice: slice-15_finish
	@grep -h "routed:" $(slice_DIR)/logs/15_finish.log

# GDS of the top, with the routed bank's GDS in place of its abstract
SLICE_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeregfile_128x64.lef $(slice_EXTRA_LEFS)

.PHONY: gds-slice
gds-slice: slice-15_finish gds-bank
	@python3 flow/run_stage.py --dir $(slice_DIR) --stage gds --inputs flow/merge_gds.py $(slice_DIR)/final.def $(bank_DIR)/final.gds \
	  --outputs final.gds -- \
	  $(PYTHON_EXE) flow/merge_gds.py --def $(slice_DIR)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(SLICE_LEFS) --gds $(BANK_CELL_GDS) --blocks $(bank_DIR)/final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $(slice_DIR)/final.gds

# Whole sign-off of the routed top, drc included, which takes most of the run
SIGNOFF_SLICE_OUT ?= build/signoff-slice
SIGNOFF_SLICE_JOBS ?= 6

.PHONY: signoff-slice
signoff-slice: gds-slice
	signoff run signoff/l2s_slice.toml --out $(SIGNOFF_SLICE_OUT) -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_RECORD)
