# Testbench of the eco revision

ECO_BENCH_BUILD ?= build/eco/bench

# Runs of the eco bench's own cases, one case a run
ECO_SECTOR_CASES := disjoint disjoint_hits same_port back_to_back overlap wakeup probe_fill victim_line \
  eviction_wait evicting_allocation victim_sectors second_way replay_order throughput
ECO_FLAG_CASES := set allocated_entry sticky clear meets_clear resets
ECO_BENCH_EMPTY :=
ECO_BENCH_SPACE := $(ECO_BENCH_EMPTY) $(ECO_BENCH_EMPTY)
ECO_CASE_RUNS := $(subst $(ECO_BENCH_SPACE),;,$(foreach case,$(ECO_SECTOR_CASES),+test=sectors__+case=$(case)) \
  $(foreach case,$(ECO_FLAG_CASES),+test=fill_flag__+case=$(case)))

.PHONY: eco-bench eco-bench-cases eco-bench-unpatched test-eco-bench

# Every run of the patched bench on the eco revision
eco-bench: eco-source
	@BENCH_BUILD=$(CURDIR)/$(ECO_BENCH_BUILD)/eco $(ECO_SOURCE)/tests/run_bench.sh

# The eco cases one a run on the eco revision, so that each failure shows
eco-bench-cases: eco-source
	@BENCH_BUILD=$(CURDIR)/$(ECO_BENCH_BUILD)/eco BENCH_RUNS="$(subst __, ,$(ECO_CASE_RUNS))" \
	  $(ECO_SOURCE)/tests/run_bench.sh

# The base bench as committed on the eco RTL: the runs whose outcome the ECOs change fail here
eco-bench-unpatched: eco-source
	@BENCH_BUILD=$(CURDIR)/$(ECO_BENCH_BUILD)/unpatched BENCH_RTL="$(CURDIR)/$(ECO_SOURCE)/rtl/*.sv" \
	  tests/run_bench.sh

# Bad input: the eco cases on the base RTL, where neither ECO is present. Each
# case that the ECOs decide must fail there, and the same-line figure of base
# is printed for comparison.
ECO_BENCH_BASE_LOG := $(ECO_BENCH_BUILD)/base/cases.log

test-eco-bench: eco-source
	@mkdir -p $(ECO_BENCH_BUILD)/base
	@cat $(ECO_SOURCE)/tests/cases/eco_*_base/expected.txt > $(ECO_BENCH_BUILD)/base/expected.txt
	$(call expect_failure,BENCH_BUILD=$(CURDIR)/$(ECO_BENCH_BUILD)/base BENCH_RTL="$(CURDIR)/rtl/*.sv" \
	  BENCH_RUNS="$(subst __, ,$(ECO_CASE_RUNS))" $(ECO_SOURCE)/tests/run_bench.sh,$(ECO_BENCH_BASE_LOG),\
	  $(ECO_BENCH_BUILD)/base/expected.txt)
