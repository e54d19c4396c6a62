# ECO revision sources

# The eco revision is base with these patches. rtl/ stays as frozen, so that
# the base revision still builds from it.
ECO_SOURCE ?= build/eco/src
ECO_CHANGES := sector_conflict unexpected_fill
ECO_RTL_PATCHES ?= $(foreach change,$(ECO_CHANGES),eco/$(change)/rtl.patch)
ECO_BENCH_PATCHES ?= $(sort $(wildcard $(foreach change,$(ECO_CHANGES),eco/$(change)/bench.patch)))

.PHONY: eco-source eco-model-self-test

# Copy the design and its benches, then patch the copy. The file lists in
# design.json and designs/ are rewritten to name the copy's files, since the
# sign-off command reads them from the project's root. The copy is made
# again only when a source or a patch has changed, so that the steps behind
# it are not redone.
ECO_INPUTS := $(shell find rtl tb tests sim designs -type f -not -name '*.pyc') design.json

eco-source: $(ECO_SOURCE)/patched.txt

$(ECO_SOURCE)/patched.txt: $(ECO_INPUTS) $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) mk/eco.mk \
  scripts/eco_design_paths.py
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb tests sim design.json designs $(ECO_SOURCE)/
	@for patch_file in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
	  test -f $$patch_file || { echo "eco-source: $$patch_file is missing"; exit 1; }; \
	  echo "eco-source: applying $$patch_file"; \
	  patch -p1 --batch --forward --dry-run -d $(ECO_SOURCE) < $$patch_file > $(ECO_SOURCE)/patch.log 2>&1 \
	    || { cat $(ECO_SOURCE)/patch.log; rm -f $@; echo "eco-source: $$patch_file does not apply"; exit 1; }; \
	  patch -p1 --batch --forward --silent -d $(ECO_SOURCE) < $$patch_file || exit 1; \
	  echo "$$patch_file" >> $@.part; \
	done
	@rm -f $(ECO_SOURCE)/patch.log
	@python3 scripts/eco_design_paths.py --source $(ECO_SOURCE) $(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/*.json
	@mv $@.part $@
	@echo "eco-source: eco revision sources in $(ECO_SOURCE)"

# Reference model, both revisions
eco-model-self-test:
	python3 model/l2s_ref.py --self-test --revision base
	python3 model/l2s_ref.py --self-test --revision eco
