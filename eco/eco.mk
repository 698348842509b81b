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

# The never-written memory words of the start netlist, which the revision's synthesis keeps
ECO_START_NETLIST_1 = $(FLOW_BUILD)/1_synth.v
ECO_START_NETLIST_2 = $(ECO_BUILD)/eco1/synth/1_synth.v

$(ECO_BUILD)/eco1/synth/keep_words.txt: $(ECO_START_NETLIST_1) flow/eco_keep_words.py
	@mkdir -p $(@D)
	python3 flow/eco_keep_words.py $< $@

$(ECO_BUILD)/eco2/synth/keep_words.txt: $(ECO_START_NETLIST_2) flow/eco_keep_words.py
	@mkdir -p $(@D)
	python3 flow/eco_keep_words.py $< $@

$(ECO_REVISIONS:%=$(ECO_BUILD)/eco%/synth/1_synth.stamp): $(ECO_BUILD)/eco%/synth/1_synth.stamp: $(ECO_BUILD)/eco%/src/design.json $(ECO_BUILD)/eco%/synth/keep_words.txt eco-force
	$(call eco_stamp,$(ECO_BUILD)/eco$*/src/rtl/*.sv $(ECO_BUILD)/eco$*/synth/keep_words.txt flow/synth.tcl flow/net_order.py,$(FLOW_VT) $(ABC_DELAY_PS))

$(ECO_NETLISTS): $(ECO_BUILD)/eco%/synth/1_synth.v: $(ECO_BUILD)/eco%/synth/1_synth.stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	env TMPDIR=$(ECO_TMPDIR) KEEP_WORDS=$(@D)/keep_words.txt DESIGN_NAME=meshwork_thf FLOW_BUILD=$(@D) FLOW_HOME=$(FLOW_HOME) \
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

# Layout of each revision: the patch on the routed database of the revision before it, incremental
# routing, threshold swaps of the patch's own cells, fill and GDS. These rules use flow/flow.mk's
# settings and must be read after it.
ECO_LIMIT ?= 300
ECO_START_DB_1 = $(FLOW_BUILD)/6_final.odb
ECO_START_DB_2 = $(ECO_BUILD)/eco1/layout/6_final.odb
ECO_PATCH_SCRIPTS = flow/eco_patch.py flow/eco_logic.py

.PHONY: eco-layout $(ECO_REVISIONS:%=eco%-layout)

define eco_layout_rules
ECO_LAYOUT_$(1) := $(ECO_BUILD)/eco$(1)/layout
ECO_ENV_$(1) = $$(FLOW_ENV) ECO_LAYOUT=$(ECO_BUILD)/eco$(1)/layout ECO_PREFIX=eco$(1)

$(ECO_BUILD)/eco$(1)/layout/1_synth.sdc: $(FLOW_BUILD)/1_synth.sdc
	@mkdir -p $$(@D)/logs $$(@D)/reports
	cp $$< $$@

# the patch: changed cones copied in, new flops on their clock leaves and chains, new cells placed
$(ECO_BUILD)/eco$(1)/layout/6_0_patch.stamp: $$(ECO_START_DB_$(1)) $$(ECO_START_NETLIST_$(1)) $(ECO_BUILD)/eco$(1)/synth/1_synth.v $(FLOW_BUILD)/1_synth.sdc eco-force
	$$(call eco_stamp,$$(filter-out eco-force,$$^) $$(ECO_PATCH_SCRIPTS),$$(ECO_LIMIT) $$(LAYOUT_VT) $$(FILL_CELLS) $$(DONT_USE_CELLS) $$(SLEW_MARGIN_PCT) $$(SETUP_MARGIN_PS))

$(ECO_BUILD)/eco$(1)/layout/6_0_patch.odb: $(ECO_BUILD)/eco$(1)/layout/6_0_patch.stamp
	@mkdir -p $$(@D)/logs $$(@D)/reports
	$$(FLOW_PYTHON) flow/eco_patch.py --database $$(ECO_START_DB_$(1)) --start-netlist $$(ECO_START_NETLIST_$(1)) \
	  --patched-netlist $(ECO_BUILD)/eco$(1)/synth/1_synth.v --output $$@ --changes $$(@D)/6_0_patch_changes.txt \
	  --prefix eco$(1) --limit $$(ECO_LIMIT) --fill '$$(FILL_CELLS)' --sdc $(FLOW_BUILD)/1_synth.sdc --work $$(@D)/patch \
	  > $$(@D)/logs/6_0_patch.log 2>&1 || { tail $$(@D)/logs/6_0_patch.log; rm -f $$@; exit 1; }
	@grep -E "^(cone diff|start netlist|matched|added)" $$(@D)/logs/6_0_patch.log

# incremental global and detailed routing of the nets whose pins changed
$(ECO_BUILD)/eco$(1)/layout/6_1_route.stamp: $(ECO_BUILD)/eco$(1)/layout/6_0_patch.odb eco-force
	$$(call eco_stamp,$$< $$(<D)/6_0_patch_changes.txt flow/load.tcl flow/eco_finish_route.tcl flow/eco_route_procs.tcl flow/eco_route_retry.sh,$$(STAGE_SETTINGS))

$(ECO_BUILD)/eco$(1)/layout/6_1_route.odb: $(ECO_BUILD)/eco$(1)/layout/6_1_route.stamp
	$$(FLOW_ROUTER) flow/eco_route_retry.sh $$(@D)/logs/6_1_route.log $$(@D)/6_1_prefree.txt \
	  $$(ECO_ENV_$(1)) $$(OPENROAD) -exit -no_init -threads $$(FLOW_THREADS) flow/eco_finish_route.tcl \
	  || { tail $$(@D)/logs/6_1_route.log; rm -f $$@; exit 1; }
	@grep -E "violations|ANT-|ECO:" $$(@D)/logs/6_1_route.log | tail -4

# setup and hold on extracted parasitics at both corners; the patch's cells may take SLVT twins, and an
# endpoint under the hold margin a delay cell
$(ECO_BUILD)/eco$(1)/layout/6_2_timing.stamp: $(ECO_BUILD)/eco$(1)/layout/6_1_route.odb $(ECO_BUILD)/eco$(1)/layout/1_synth.sdc eco-force
	$$(call eco_stamp,$$(filter-out eco-force,$$^) flow/load.tcl flow/extract.tcl flow/eco_finish_timing.tcl flow/eco_hold.tcl,$$(STAGE_SETTINGS) $$(REPAIR_CORNERS))

$(ECO_BUILD)/eco$(1)/layout/6_2_swaps.txt: $(ECO_BUILD)/eco$(1)/layout/6_2_timing.stamp
	$$(ECO_ENV_$(1)) FLOW_CORNERS='$$(REPAIR_CORNERS)' $$(OPENROAD) -exit -no_init -threads $$(FLOW_THREADS) flow/eco_finish_timing.tcl \
	  > $$(@D)/logs/6_2_timing.log 2>&1 || { tail $$(@D)/logs/6_2_timing.log; rm -f $$@; exit 1; }
	@grep -E "^(== |worst slack|tns|ECO:)" $$(@D)/logs/6_2_timing.log

# the swaps and delay cells, the delay cells' nets routed incrementally, then the final database, DEF
# and netlists, and the GDS as the base flow streams it
$(ECO_BUILD)/eco$(1)/layout/6_final.stamp: $(ECO_BUILD)/eco$(1)/layout/6_2_swaps.txt eco-force
	$$(call eco_stamp,$$(<D)/6_1_route.odb $$< $$(<D)/6_2_hold.txt flow/load.tcl flow/eco_finish.tcl flow/eco_hold.tcl flow/eco_route_procs.tcl flow/eco_route_retry.sh,$$(STAGE_SETTINGS))

$(ECO_BUILD)/eco$(1)/layout/6_final.odb: $(ECO_BUILD)/eco$(1)/layout/6_final.stamp
	$$(FLOW_ROUTER) flow/eco_route_retry.sh $$(@D)/logs/6_3_final.log $$(@D)/6_3_prefree.txt \
	  $$(ECO_ENV_$(1)) $$(OPENROAD) -exit -no_init -threads $$(FLOW_THREADS) flow/eco_finish.tcl \
	  || { tail $$(@D)/logs/6_3_final.log; rm -f $$@; exit 1; }
	@grep -E "ECO:" $$(@D)/logs/6_3_final.log

$(ECO_BUILD)/eco$(1)/layout/klayout.lyt: $(ECO_BUILD)/eco$(1)/layout/6_final.odb
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $$@ --reference-dir $$(@D) --lef-files $$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $$(foreach vt,$$(LAYOUT_VT),$$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
	  $$(FLOW_HOME)/platforms/asap7/lef/$$(BANK_MACRO).lef

$(ECO_BUILD)/eco$(1)/layout/6_final.gds: $(ECO_BUILD)/eco$(1)/layout/6_final.odb $(ECO_BUILD)/eco$(1)/layout/klayout.lyt
	$$(FLOW_ENV) klayout -zz -rd design_name=$$(FLOW_DESIGN) -rd in_def=$$(@D)/6_final.def \
	  -rd in_files="$$(foreach vt,$$(LAYOUT_VT),$$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$$(@D)/6_final.new.gds -rd tech_file=$$(@D)/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > $$(@D)/logs/6_4_gds.log 2>&1 || { tail $$(@D)/logs/6_4_gds.log; exit 1; }
	@if grep -E "ERROR|WARN.*via" $$(@D)/logs/6_4_gds.log; then echo "GDS merge reported errors"; exit 1; fi
	mv $$(@D)/6_final.new.gds $$@

# the [frozen] except list that the revision's configuration includes, from the patch's change list;
# written on every run, so that it always follows the change list that is there
$(ECO_BUILD)/eco$(1)/layout/frozen_except.toml: $(ECO_BUILD)/eco$(1)/layout/6_0_patch.odb flow/eco_except.py eco-force
	python3 flow/eco_except.py --changes $$(@D)/6_0_patch_changes.txt --output $$@

eco$(1)-layout: $(ECO_BUILD)/eco$(1)/layout/6_final.gds $(ECO_BUILD)/eco$(1)/layout/frozen_except.toml
	@grep -E "^# eco" $(ECO_BUILD)/eco$(1)/layout/6_0_patch_changes.txt
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout_rules,$(revision))))

eco-layout: $(ECO_REVISIONS:%=eco%-layout)

# the [frozen] except lists of the revisions, from their patches' change lists
.PHONY: eco-except eco-except-placeholder
eco-except: $(ECO_REVISIONS:%=$(ECO_BUILD)/eco%/layout/frozen_except.toml)

# Runs without a layout (CI's lock, design and bench checks of each revision) still read the
# configuration, which includes the list: an empty one is written where none is built yet.
eco-except-placeholder:
	@for revision in $(ECO_REVISIONS); do \
	  python3 flow/eco_except.py --placeholder --output $(ECO_BUILD)/eco$$revision/layout/frozen_except.toml || exit 1; \
	done
