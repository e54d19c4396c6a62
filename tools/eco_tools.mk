# Tool commands of the ECO revision (mk/eco_layout.mk)

# Synthesize one level from the patched sources
# $(1) level, $(2) output folder, $(3) source folder
define eco_synthesis
	@mkdir -p $(2)
	@python3 flow/run_stage.py --dir $(2) --stage synth \
	  --inputs tools/synth.tcl $(sort $(wildcard $(3)/rtl/*.sv)) $(wildcard constraints/$(1)_func.sdc) \
	  --outputs synth.v -- gatesyn tools/synth.tcl $(1) $(2) $(sort $(wildcard $(3)/rtl/*.sv))
	@cat $(2)/summary.txt
endef

# Prove a routed netlist equal to the patched RTL, with the scan outputs taken off both sides
# $(1) level, $(2) folder, $(3) netlist, $(4) synthesis folder, $(5) source folder, $(6) libraries,
# $(7) options of the job: clocks, constants and resets, $(8) black boxes of the reference
define eco_equivalence
	@test -f $(3) || { echo "no netlist at $(3)"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@echo "proving $(3) equal to the patched RTL"
	@gatesyn ref --top $(1) $(addprefix --lib ,$(6)) $(addprefix --blackbox ,$(8)) --remove-port scan_out --findings $(2)/findings.txt \
	  -o $(2)/in/reference.v $(sort $(wildcard $(5)/rtl/*.sv)) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
	@python3 tools/drop_outputs.py scan_out < $(3) > $(2)/in/netlist.v
	@cp -r $(4)/stages $(2)/in/stages
	@{ python3 tools/eqcheck_job.py --top $(1) $(7) --golden-x free --hints in/stages $(addprefix --lib ,$(abspath $(6))); \
	  $(if $(findstring fabric_clk,$(7)),echo "control_rule: off";) } > $(2)/job.yaml
	@cd $$(realpath $(2)) && start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -1 eqcheck.log; echo "equivalence check exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef
