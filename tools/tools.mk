# Tool commands

RTL_FILES := $(wildcard rtl/*.sv)

# Synthesis of each level
.SECONDEXPANSION:
build/%/synth/synth.v: tools/synth.tcl $(RTL_FILES) $$(wildcard constraints/$$*.sdc constraints/$$*_func.sdc)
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

# Equivalence of a placed netlist with the RTL
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
BANK_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(KIT_LIB_DIR)/$(macro).lib)
BANK_PLACED_NETLIST ?= build/l2s_bank/pnr/9_repair.v
BANK_EQUIV_DIR ?= build/l2s_bank/equiv

# Place the default netlist again when its synthesis changed, so that the stages match it
BANK_EQUIV_PLACED := $(if $(filter build/l2s_bank/pnr/9_repair.v,$(BANK_PLACED_NETLIST)),bank-9_repair)

# Unknown values in the reference stay free, so the proof covers every index the RTL can read
BANK_GOLDEN_X ?= free

.PHONY: equiv-bank
equiv-bank: build/l2s_bank/synth/synth.v $(BANK_EQUIV_PLACED)
	@test -f $(BANK_PLACED_NETLIST) || { echo "no placed netlist at $(BANK_PLACED_NETLIST)"; exit 1; }
	@rm -rf $(BANK_EQUIV_DIR)
	@mkdir -p $(BANK_EQUIV_DIR)/in
	@echo "proving $(BANK_PLACED_NETLIST) equal to the RTL"
	@gatesyn ref --top l2s_bank $(addprefix --lib ,$(SLOW_LIBS) $(BANK_MACRO_LIBS)) --remove-port scan_out \
	  --findings $(BANK_EQUIV_DIR)/findings.txt -o $(BANK_EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	  > $(BANK_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(BANK_EQUIV_DIR)/reference.log; exit 1; }
	@python3 tools/drop_outputs.py scan_out < $(BANK_PLACED_NETLIST) > $(BANK_EQUIV_DIR)/in/netlist.v
	@cp -r build/l2s_bank/synth/stages $(BANK_EQUIV_DIR)/in/stages
	@python3 tools/eqcheck_job.py --top l2s_bank --clock core_clk --constant scan_en=0 --reset core_rst_n=0 \
	  --golden-x $(BANK_GOLDEN_X) --hints in/stages $(addprefix --lib ,$(SLOW_LIBS) $(BANK_MACRO_LIBS)) \
	  > $(BANK_EQUIV_DIR)/job.yaml
	@cd $$(realpath $(BANK_EQUIV_DIR)) && start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -1 eqcheck.log; echo "equivalence check exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# The team's tools, with the versions that tools/README.rst records
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@gatesyn --version 2>&1 | head -1
	@laypnr -version 2>&1 | head -1
	@poppy --version 2>&1 | head -1
	@eqcheck --version 2>&1 | head -1
