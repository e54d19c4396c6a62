# ECO revision: the patched RTL's changed cones on the signed-off layouts

include tools/eco_tools.mk

ECO_DIR ?= build/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_BANK_BASE ?= build/l2s_bank/pnr
ECO_SLICE_BASE ?= build/l2s_slice/pnr
ECO_THREADS ?= 4

# The patched copy of the sources, unless another folder is given
ECO_SOURCE_STEP := $(if $(filter build/eco/src,$(ECO_SRC)),eco-source)

ECO_KIT := $(FLOW_HOME)/platforms/asap7
ECO_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
ECO_BANK_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(ECO_KIT)/lib/NLDM/$(macro).lib)
ECO_SLICE_MACRO_LIBS := $(ECO_KIT)/lib/NLDM/fakeregfile_128x64.lib

# Levels of the ECO revision, each with the settings of its base level
ecobank_DIR := $(ECO_DIR)/l2s_bank
ecobank_BASE := $(ECO_BANK_BASE)
ecobank_TOP := l2s_bank
ecobank_SETTINGS := flow/l2s_bank.json
ecobank_BACKEND := flow/l2s_bank_backend.json
ecobank_SDC := constraints/l2s_bank_func.sdc
ecobank_SDC_FILES = $(ecobank_SDC) constraints/l2s_bank.sdc constraints/l2s_bank_views.sdc
ecobank_LIBS = $(ECO_CELL_LIBS) $(ECO_BANK_MACRO_LIBS)
ecobank_PREFIX := eco1_

ecoslice_DIR := $(ECO_DIR)/l2s_slice
ecoslice_BASE := $(ECO_SLICE_BASE)
ecoslice_TOP := l2s_slice
ecoslice_SETTINGS := flow/l2s_slice.json
ecoslice_BACKEND := flow/l2s_slice_backend.json
ecoslice_SDC := constraints/l2s_slice_func.sdc
ecoslice_SDC_FILES = $(ecoslice_SDC) constraints/l2s_slice.sdc
ecoslice_EXTRA_LEFS = $(ecobank_DIR)/views/l2s_bank.lef
ecoslice_EXTRA_LIBS = $(ecobank_DIR)/views/l2s_bank_ss.lib
ecoslice_BLOCK_LIBS = $(ecobank_DIR)/views/l2s_bank_ss.lib $(ecobank_DIR)/views/l2s_bank_ff.lib
ecoslice_LIBS = $(ECO_CELL_LIBS) $(ECO_SLICE_MACRO_LIBS) $(ecobank_DIR)/views/l2s_bank_ss.lib
ecoslice_PREFIX := eco2_
# The top's candidates for a reused net lie far apart (a decode in the south strip and one beside the
# merge entries), so its patch takes the one nearest to the cell that reads it
ecoslice_DEF = $(ecoslice_BASE)/final.def
# The bank crossings' wires over the banks are fixed, and the patch takes no signal from them; it may
# read a crossing behind its landing buffer (make-signoff-3: with cross_* held, a new cell in the
# spine read a south-strip net ahead of its crossing, and its repair drove that net across bank 2)
ecoslice_HELD := cross_wire*

# Synthesis of the patched RTL
.PHONY: eco-synth-bank eco-synth-slice
eco-synth-bank eco-synth-slice: eco-synth-%: $(ECO_SOURCE_STEP)
	$(call eco_synthesis,$(eco$*_TOP),$(eco$*_DIR)/synth,$(ECO_SRC))

# The router's own proposal of where the routed netlist must change, on a scratch session
.PHONY: eco-proposal-bank eco-proposal-slice
eco-proposal-bank: eco-synth-bank
eco-proposal-slice: eco-synth-slice eco-views-bank
eco-proposal-bank eco-proposal-slice: eco-proposal-%:
	@python3 flow/run_stage.py --dir $(eco$*_DIR) --stage eco_proposal \
	  --inputs tools/eco_proposal.tcl $(FLOW_COMMON) $(eco$*_SETTINGS) $(eco$*_SDC_FILES) $(eco$*_EXTRA_LIBS) \
	    $(eco$*_DIR)/synth/synth.v $(eco$*_BASE)/final.odb \
	  --outputs proposal.v -- \
	  env FLOW_DIR=$(eco$*_DIR) FLOW_SETTINGS=$(eco$*_SETTINGS) FLOW_SDC=$(eco$*_SDC) \
	    FLOW_EXTRA_LEFS="$(eco$*_EXTRA_LEFS)" FLOW_EXTRA_LIBS="$(eco$*_EXTRA_LIBS)" ECO_BASE_DIR=$(eco$*_BASE) \
	    ECO_NETLIST=$(eco$*_DIR)/synth/synth.v ECO_PROPOSAL=$(eco$*_DIR)/proposal.v \
	    $(PNR) tools/eco_proposal.tcl

# Patch of the routed netlist: the registers whose logic changed, the new gates and moved gate inputs, and
# the cells they leave unloaded. The bank takes them from the proposal. At the top the proposal's patch
# was refuted at u_regs.ahb_hrdata[1] (its netlist update gave up on two nets), so the top's patch is
# built from the patched netlist's cones, rectified at a routed net where the solver proves it right.
ecobank_PROPOSAL := $(ecobank_DIR)/proposal.v
ecoslice_PROPOSAL :=

.PHONY: eco-patch-bank eco-patch-slice
eco-patch-bank: eco-proposal-bank
eco-patch-slice: eco-synth-slice eco-views-bank
eco-patch-bank eco-patch-slice: eco-patch-%:
	@python3 flow/run_stage.py --dir $(eco$*_DIR) --stage eco_patch \
	  --inputs flow/eco_cones.py $(eco$*_SETTINGS) $(eco$*_BASE)/final.v $(eco$*_BASE)/../synth/synth.v \
	    $(eco$*_DIR)/synth/synth.v $(eco$*_PROPOSAL) $(eco$*_DEF) \
	  --outputs patch.txt patch.json -- \
	  python3 flow/eco_cones.py --top $(eco$*_TOP) --base-synth $(eco$*_BASE)/../synth/synth.v \
	    --eco-synth $(eco$*_DIR)/synth/synth.v --routed $(eco$*_BASE)/final.v $(addprefix --lib ,$(eco$*_LIBS)) \
	    --scan-swap $(eco$*_SETTINGS) --prefix $(eco$*_PREFIX) $(if $(eco$*_PROPOSAL),--proposal $(eco$*_PROPOSAL)) $(if $(eco$*_DEF),--def $(eco$*_DEF)) \
	    $(foreach net,$(eco$*_HELD),--held-nets '$(net)') \
	    --threads $(ECO_THREADS) --patch $(eco$*_DIR)/patch.txt --report $(eco$*_DIR)/patch.json
	@tail -2 $(eco$*_DIR)/logs/eco_patch.log

# The patch in the routed database: new cells placed among the locked ones, the changed nets routed again
.PHONY: eco-route-bank eco-route-slice
eco-route-bank: eco-patch-bank
eco-route-slice: eco-patch-slice eco-views-bank
eco-route-bank eco-route-slice: eco-route-%:
	@python3 flow/run_stage.py --dir $(eco$*_DIR) --stage eco_route \
	  --inputs flow/eco_route.tcl flow/eco_chains.py tools/route_fix.tcl $(BACKEND_COMMON) $(eco$*_SETTINGS) $(eco$*_BACKEND) \
	    $(eco$*_SDC_FILES) $(eco$*_BLOCK_LIBS) $(eco$*_DIR)/patch.txt $(eco$*_BASE)/final.odb $(eco$*_BASE)/final.spef \
	    $(eco$*_BASE)/scan_chains.json \
	  --outputs final.odb final.def final.v final.spef scan_chains.json -- \
	  env FLOW_DIR=$(eco$*_DIR) FLOW_SETTINGS=$(eco$*_SETTINGS) FLOW_SDC=$(eco$*_SDC) FLOW_BACKEND=$(eco$*_BACKEND) \
	    FLOW_EXTRA_LEFS="$(eco$*_EXTRA_LEFS)" FLOW_EXTRA_LIBS="$(eco$*_EXTRA_LIBS)" FLOW_BLOCK_LIBS="$(eco$*_BLOCK_LIBS)" \
	    ECO_BASE_DIR=$(eco$*_BASE) ECO_THREADS=$(ECO_THREADS) \
	    $(PNR) flow/eco_route.tcl
	@grep -h "^changed endpoints\|^routed:\|^eco:\|markers left" $(eco$*_DIR)/logs/eco_route.log

# Views of the patched bank, each corner in a session of its own, as for the base
define eco_view_corner
.PHONY: eco-views-bank-$(1)
eco-views-bank-$(1): eco-route-bank
$(call backend_stage,ecobank,16_views,VIEW_CORNER=$(1),views/l2s_bank_$(1).lib,16_views_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_corner,$(corner))))

.PHONY: eco-views-bank
eco-views-bank: $(addprefix eco-views-bank-,$(VIEW_CORNERS))
	@ls $(ecobank_DIR)/views

# GDS of each level, the top with the patched bank's GDS in place of its abstract
ECO_SLICE_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeregfile_128x64.lef $(ecoslice_EXTRA_LEFS)

.PHONY: gds-bank-eco gds-slice-eco
gds-bank-eco: eco-route-bank
	@python3 flow/run_stage.py --dir $(ecobank_DIR) --stage gds --inputs flow/merge_gds.py $(ecobank_DIR)/final.def \
	  --outputs final.gds -- \
	  $(PYTHON_EXE) flow/merge_gds.py --def $(ecobank_DIR)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(BANK_LEFS) --gds $(BANK_CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(ecobank_DIR)/final.gds

gds-slice-eco: eco-route-slice gds-bank-eco
	@python3 flow/run_stage.py --dir $(ecoslice_DIR) --stage gds --inputs flow/merge_gds.py $(ecoslice_DIR)/final.def \
	    $(ecobank_DIR)/final.gds \
	  --outputs final.gds -- \
	  $(PYTHON_EXE) flow/merge_gds.py --def $(ecoslice_DIR)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(ECO_SLICE_LEFS) --gds $(BANK_CELL_GDS) --blocks $(ecobank_DIR)/final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $(ecoslice_DIR)/final.gds

# Both revisions' levels
.PHONY: eco-bank eco-slice eco
eco-bank: eco-route-bank eco-views-bank gds-bank-eco
eco-slice: eco-route-slice gds-slice-eco
eco: eco-bank eco-slice

# Equivalence of each routed ECO netlist with the patched RTL
.PHONY: equiv-bank-eco equiv-slice-eco
equiv-bank-eco: eco-route-bank
	$(call eco_equivalence,l2s_bank,$(ECO_DIR)/equiv_bank,$(ecobank_DIR)/final.v,$(ecobank_DIR)/synth,$(ECO_SRC),\
	  $(ecobank_LIBS),--clock core_clk --constant scan_en=0 --reset core_rst_n=0)

equiv-slice-eco: eco-route-slice
	$(call eco_equivalence,l2s_slice,$(ECO_DIR)/equiv_slice,$(ecoslice_DIR)/final.v,$(ecoslice_DIR)/synth,$(ECO_SRC),\
	  $(ecoslice_LIBS),--clock core_clk --clock fabric_clk --constant scan_en=0 --reset core_rst_n=0 --reset fabric_rst_n=0,\
	  l2s_bank)

# Sign-off of each ECO level, the bank first, as the top's level check reads the bank's run
SIGNOFF_BANK_ECO_OUT ?= build/signoff-bank-eco
SIGNOFF_SLICE_ECO_OUT ?= build/signoff-slice-eco

.PHONY: signoff-bank-eco signoff-slice-eco
signoff-bank-eco: eco-bank
	signoff run signoff/l2s_bank_eco.toml -D eco=$(ECO_DIR) -D src=$(ECO_SRC) -D base=$(ECO_BANK_BASE) --out $(SIGNOFF_BANK_ECO_OUT) -j 8 $(SIGNOFF_RECORD)

signoff-slice-eco: eco-slice
	signoff run signoff/l2s_slice_eco.toml -D eco=$(ECO_DIR) -D src=$(ECO_SRC) -D base=$(ECO_SLICE_BASE) -D bank_signoff=$(SIGNOFF_BANK_ECO_OUT) \
	  --out $(SIGNOFF_SLICE_ECO_OUT) -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_RECORD)

# Supply wiring of each ECO level against its base, which no layer of [frozen] covers in full
SUPPLY_CASE_DIR = $(ECO_DIR)/supply_case

.PHONY: supply-bank-eco supply-slice-eco test-supply-compare
supply-bank-eco: eco-route-bank
	@python3 scripts/supply_compare.py --base $(ECO_BANK_BASE)/final.def --def $(ecobank_DIR)/final.def

supply-slice-eco: eco-route-slice
	@python3 scripts/supply_compare.py --base $(ECO_SLICE_BASE)/final.def --def $(ecoslice_DIR)/final.def

# The comparison must fail on the base bank with one M5 strap moved by one track pitch
test-supply-compare:
	@mkdir -p $(SUPPLY_CASE_DIR)
	@awk '!moved && $$1 == "NEW" && $$2 == "M5" && $$6 == "STRIPE" { $$8 += 216; $$12 += 216; moved = 1 } { print }' \
	  $(ECO_BANK_BASE)/final.def > $(SUPPLY_CASE_DIR)/moved_strap.def
	@printf 'SUPPLY FAIL\n1 of \nnew, on M5\n' > $(SUPPLY_CASE_DIR)/expected.txt
	$(call expect_failure,python3 scripts/supply_compare.py --base $(ECO_BANK_BASE)/final.def \
	  --def $(SUPPLY_CASE_DIR)/moved_strap.def,$(SUPPLY_CASE_DIR)/check.log,$(SUPPLY_CASE_DIR)/expected.txt)

# Bump feed points of the top's ECO sign-off, from the base top's grid, which the ECO keeps
.PHONY: bump-sources-eco
bump-sources-eco:
	@python3 scripts/bump_sources.py --def $(ECO_SLICE_BASE)/4_grid.def --config signoff/l2s_slice_eco.toml \
	  --offset-um VSS=0 --offset-um VDD=25
