# Functional ECO revisions: patched copies of the design, and their synthesis

ECO_BUILD ?= build
ECO_REVISIONS ?= 1 2
ECO_STEPS_1 := 1
ECO_STEPS_2 := 1 2
ECO_TMPDIR ?= /tmp
ECO_COPIED := rtl tb sim model tests design.json

FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
ABC_DELAY_PS ?= 900
FLOW_VT ?= L

ECO_BASE_FILES = $(sort $(shell find rtl tb sim model tests -type f ! -path '*/__pycache__/*' ! -name '*.pyc')) design.json
eco_inputs = $(foreach step,$(ECO_STEPS_$(1)),eco/eco$(step)/rtl.patch $(wildcard eco/eco$(step)/bench.patch) \
  $(sort $(shell test -d eco/eco$(step)/cases && find eco/eco$(step)/cases -type f)))

ECO_SOURCES := $(ECO_REVISIONS:%=$(ECO_BUILD)/eco%/src/design.json)
ECO_NETLISTS := $(ECO_REVISIONS:%=$(ECO_BUILD)/eco%/synth/1_synth.v)

.PHONY: eco-sources eco-synth eco-force

eco-force:

# A stamp holds the checksums of what a step reads and is rewritten only when they change.
define eco_stamp
	@mkdir -p $(@D)
	@{ echo "$(strip $(2))"; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Revision N is the base with ECOs 1 to N applied in order. Each ECO brings rtl.patch, and may bring
# bench.patch and cases/ files, which go over tests/cases of the copy. Patches apply from the copy's
# top with -p1 and no fuzz, so that one made against other files fails instead of landing elsewhere.
$(ECO_REVISIONS:%=$(ECO_BUILD)/eco%/src.stamp): $(ECO_BUILD)/eco%/src.stamp: eco-force
	$(call eco_stamp,$(ECO_BASE_FILES) $(call eco_inputs,$*),$(ECO_STEPS_$*))

$(ECO_SOURCES): $(ECO_BUILD)/eco%/src/design.json: $(ECO_BUILD)/eco%/src.stamp
	@rm -rf $(ECO_BUILD)/eco$*/src.new
	@mkdir -p $(ECO_BUILD)/eco$*/src.new
	cp -R $(ECO_COPIED) $(ECO_BUILD)/eco$*/src.new/
	@find $(ECO_BUILD)/eco$*/src.new -name __pycache__ -prune -exec rm -rf {} +
	@set -e; for step in $(ECO_STEPS_$*); do \
	  for part in rtl bench; do \
	    file=$(CURDIR)/eco/eco$$step/$$part.patch; \
	    if [ -f $$file ]; then \
	      echo "eco$*: eco$$step/$$part.patch"; \
	      patch -d $(ECO_BUILD)/eco$*/src.new -p1 -F0 --batch --forward --no-backup-if-mismatch -s -i $$file \
	        || { echo "eco$*: eco$$step/$$part.patch does not apply"; exit 1; }; \
	    elif [ $$part = rtl ]; then \
	      echo "eco$*: eco/eco$$step/rtl.patch is missing"; exit 1; \
	    fi; \
	  done; \
	  if [ -d eco/eco$$step/cases ]; then \
	    echo "eco$*: eco$$step/cases"; \
	    cp -R eco/eco$$step/cases/. $(ECO_BUILD)/eco$*/src.new/tests/cases/; \
	  fi; \
	done
	@rm -rf $(ECO_BUILD)/eco$*/src
	@mv $(ECO_BUILD)/eco$*/src.new $(ECO_BUILD)/eco$*/src
	@touch $@

eco-sources: $(ECO_SOURCES)

# synthesis of each copy with the flow's script and settings
eco_rtl = $(ECO_BUILD)/eco$(1)/src/rtl/thf_pkg.sv $$(ls $(ECO_BUILD)/eco$(1)/src/rtl/*.sv | grep -v '/thf_pkg\.sv$$')

$(ECO_REVISIONS:%=$(ECO_BUILD)/eco%/synth/1_synth.stamp): $(ECO_BUILD)/eco%/synth/1_synth.stamp: $(ECO_BUILD)/eco%/src/design.json eco-force
	$(call eco_stamp,$(ECO_BUILD)/eco$*/src/rtl/*.sv flow/synth.tcl,$(FLOW_VT) $(ABC_DELAY_PS))

$(ECO_NETLISTS): $(ECO_BUILD)/eco%/synth/1_synth.v: $(ECO_BUILD)/eco%/synth/1_synth.stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	env TMPDIR=$(ECO_TMPDIR) DESIGN_NAME=meshwork_thf FLOW_BUILD=$(@D) FLOW_HOME=$(FLOW_HOME) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_VT='$(FLOW_VT)' ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  RTL_FILES="$$(echo $(call eco_rtl,$*))" \
	  $(YOSYS) -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@grep -E "^ +[0-9]+ .* cells$$" $(@D)/reports/synth_stat.txt | tail -1

# cells and flops of each revision against the flow's synthesis of the base
eco_figures = awk '$$NF == "cells" { cells = $$1 } $$NF ~ /^DFF/ { flops += $$1 } END { print cells + 0, flops + 0 }' $(1)

eco-synth: $(ECO_NETLISTS) $(FLOW_BUILD)/1_synth.v
	@set -- $$($(call eco_figures,$(FLOW_BUILD)/reports/synth_stat.txt)); base_cells=$$1; base_flops=$$2; \
	printf '%-10s %8s %8s %8s %8s\n' revision cells flops "+cells" "+flops"; \
	printf '%-10s %8d %8d\n' base $$base_cells $$base_flops; \
	for revision in $(ECO_REVISIONS); do \
	  set -- $$($(call eco_figures,$(ECO_BUILD)/eco$$revision/synth/reports/synth_stat.txt)); \
	  printf '%-10s %8d %8d %8d %8d\n' $$revision $$1 $$2 $$(($$1 - base_cells)) $$(($$2 - base_flops)); \
	done
