# Hand-off views of each revision for chip integration

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# The kit's extraction rules hold one model, which every corner takes
HANDOFF_SPEF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(corner) 0)

# Routed databases of the base revision and the targets that build them
# Give HANDOFF_base_BUILD= on the command line to collect from databases that stand already.
HANDOFF_base_bank_DIR = $(bank_DIR)
HANDOFF_base_slice_DIR = $(slice_DIR)
HANDOFF_base_BUILD ?= gds-bank views-bank gds-slice

# Routed databases of the eco revision and the ECO layout targets that build them
HANDOFF_eco_bank_DIR = $(ecobank_DIR)
HANDOFF_eco_slice_DIR = $(ecoslice_DIR)
HANDOFF_eco_BUILD ?= eco

# Runs that each level's database comes from, named in the manifest and required
HANDOFF_base_bank_RUN ?=
HANDOFF_base_slice_RUN ?=
HANDOFF_eco_bank_RUN ?=
HANDOFF_eco_slice_RUN ?=

# Constraints of each revision
HANDOFF_base_SDC_DIR ?= constraints
HANDOFF_eco_SDC_DIR ?= constraints

HANDOFF_LEVELS := bank slice
HANDOFF_bank_DESIGN := l2s_bank
HANDOFF_slice_DESIGN := l2s_slice

# Every database file that a revision reads
# $(1) revision
handoff_inputs = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_$(1)_$(level)_DIR)/,final.odb final.v final.gds)) \
  $(HANDOFF_$(1)_bank_DIR)/views/l2s_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_bank_DIR)/views/l2s_bank_$(corner).lib)

# Copies of the databases' own views: target in the revision's folder, then source
# $(1) revision
handoff_copies = gds/l2s_slice.gds:$(HANDOFF_$(1)_slice_DIR)/final.gds gds/l2s_bank.gds:$(HANDOFF_$(1)_bank_DIR)/final.gds \
  lef/l2s_bank.lef:$(HANDOFF_$(1)_bank_DIR)/views/l2s_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/l2s_bank_$(corner).lib:$(HANDOFF_$(1)_bank_DIR)/views/l2s_bank_$(corner).lib) \
  netlist/l2s_bank.v:$(HANDOFF_$(1)_bank_DIR)/final.v netlist/l2s_slice.v:$(HANDOFF_$(1)_slice_DIR)/final.v

# Parasitics and constraints of one level of one revision
# $(1) revision, $(2) level
define handoff_level
.PHONY: handoff-$(1)-$(2)-spef
handoff-$(1)-$(2)-spef: handoff-$(1)-inputs
	@mkdir -p $(HANDOFF_DIR)/$(1)/spef
	@python3 flow/run_stage.py --dir $(HANDOFF_DIR)/work/$(1)/$(2) --stage 17_spef \
	  --inputs flow/17_spef.tcl $(FLOW_COMMON) $$($(2)_SETTINGS) $$(HANDOFF_$(1)_$(2)_DIR)/final.odb \
	  --outputs $$(foreach corner,$(HANDOFF_CORNERS),$$(abspath $(HANDOFF_DIR)/$(1)/spef/$(HANDOFF_$(2)_DESIGN)_$$(corner).spef)) -- \
	  env FLOW_DIR=$(HANDOFF_DIR)/work/$(1)/$(2) FLOW_SETTINGS=$$($(2)_SETTINGS) HANDOFF_DB=$$(HANDOFF_$(1)_$(2)_DIR)/final.odb \
	    HANDOFF_SPEF_MODELS="$(HANDOFF_SPEF_MODELS)" HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/spef \
	    $$(PNR) flow/17_spef.tcl

$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(2),$(mode)))
endef

# Constraints of one mode, written on the level's routed database and its slow-corner parasitics
# $(1) revision, $(2) level, $(3) mode
define handoff_sdc
.PHONY: handoff-$(1)-$(2)-sdc-$(3)
handoff-$(1)-$(2)-sdc-$(3): handoff-$(1)-$(2)-spef
	@mkdir -p $(HANDOFF_DIR)/$(1)/sdc
	@python3 flow/run_stage.py --dir $(HANDOFF_DIR)/work/$(1)/$(2) --stage 18_sdc_$(3) \
	  --inputs flow/18_sdc.tcl $(BACKEND_COMMON) $$($(2)_SETTINGS) $$($(2)_BACKEND) \
	    $$(wildcard $$(HANDOFF_$(1)_SDC_DIR)/$(HANDOFF_$(2)_DESIGN)*.sdc) $$(call handoff_block_libs,$(1),$(2)) \
	    $$(HANDOFF_$(1)_$(2)_DIR)/final.odb $(HANDOFF_DIR)/$(1)/spef/$(HANDOFF_$(2)_DESIGN)_ss.spef \
	  --outputs $$(abspath $(HANDOFF_DIR)/$(1)/sdc/$(HANDOFF_$(2)_DESIGN)_$(3).sdc) -- \
	  env FLOW_DIR=$(HANDOFF_DIR)/work/$(1)/$(2) FLOW_SETTINGS=$$($(2)_SETTINGS) FLOW_BACKEND=$$($(2)_BACKEND) \
	    FLOW_SDC=$$(HANDOFF_$(1)_SDC_DIR)/$(HANDOFF_$(2)_DESIGN)_$(3).sdc \
	    FLOW_BLOCK_LIBS="$$(call handoff_block_libs,$(1),$(2))" HANDOFF_DB=$$(HANDOFF_$(1)_$(2)_DIR)/final.odb \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/spef/$(HANDOFF_$(2)_DESIGN)_ss.spef HANDOFF_MODE=$(3) \
	    HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/sdc \
	    $$(PNR) flow/18_sdc.tcl

endef

# The top is timed on its own revision's bank views
# $(1) revision, $(2) level
handoff_block_libs = $(if $(filter slice,$(2)),$(foreach corner,ss ff,$(HANDOFF_$(1)_bank_DIR)/views/l2s_bank_$(corner).lib))

# One revision: inputs, copies, parasitics, constraints and the manifest
# $(1) revision
define handoff_revision
.PHONY: handoff-$(1) handoff-$(1)-runs handoff-$(1)-inputs handoff-$(1)-copies

# Stop before any build when a run name is missing
handoff-$(1)-runs:
	@missing=0; \
	$(foreach level,$(HANDOFF_LEVELS),if [ -z "$$(HANDOFF_$(1)_$(level)_RUN)" ]; then \
	  echo "handoff-$(1): name the run of the $(level) with HANDOFF_$(1)_$(level)_RUN=NAME"; missing=1; fi; ) \
	exit $$$$missing

# Stop before any copy when a database file is missing
handoff-$(1)-inputs: handoff-$(1)-runs $$(HANDOFF_$(1)_BUILD)
	@missing=0; \
	for file in $$(call handoff_inputs,$(1)); do \
	  if [ ! -s $$$$file ]; then echo "handoff-$(1): missing $$$$file"; missing=1; fi; \
	done; \
	if [ $$$$missing -ne 0 ]; then echo "handoff-$(1): FAIL, nothing collected"; exit 1; fi

# Copy each view that the flow writes
handoff-$(1)-copies: handoff-$(1)-inputs
	@for pair in $$(call handoff_copies,$(1)); do \
	  target=$(HANDOFF_DIR)/$(1)/$$$${pair%%:*}; source=$$$${pair#*:}; \
	  mkdir -p $$$$(dirname $$$$target); rm -f $$$$target; cp $$$$source $$$$target; \
	  echo "handoff-$(1): $$$$target from $$$$source"; \
	done

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(1),$(level))))

handoff-$(1): handoff-$(1)-copies $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-$(1)-$(level)-sdc-$(mode)))
	@python3 scripts/handoff_manifest.py --revision $(1) --dir $(HANDOFF_DIR)/$(1) \
	  --run bank=$$(HANDOFF_$(1)_bank_RUN) --run slice=$$(HANDOFF_$(1)_slice_RUN) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
endef

$(foreach revision,base eco,$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff
handoff: handoff-base handoff-eco

# The manifest must fail on a revision folder with a view taken away and another left empty
HANDOFF_CASE := tests/cases/handoff_manifest

.PHONY: test-handoff-manifest
test-handoff-manifest:
	@test -f $(HANDOFF_DIR)/base/manifest.rst || { echo "no base hand-off to damage: run make handoff-base first"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/test
	@mkdir -p $(HANDOFF_DIR)/test
	@cp -al $(HANDOFF_DIR)/base $(HANDOFF_DIR)/test/base
	@rm $(HANDOFF_DIR)/test/base/lib/l2s_bank_tt.lib $(HANDOFF_DIR)/test/base/spef/l2s_slice_ff.spef
	@touch $(HANDOFF_DIR)/test/base/spef/l2s_slice_ff.spef
	$(call expect_failure,python3 scripts/handoff_manifest.py --revision base --dir $(HANDOFF_DIR)/test/base \
	  --run bank=damaged --run slice=damaged --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES),\
	  $(HANDOFF_DIR)/test/manifest.log,$(HANDOFF_CASE)/expected.txt)
