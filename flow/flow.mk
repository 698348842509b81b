# Meshwork-THF implementation flow, from synthesis to GDS
# Every stage reruns only when the content of its inputs or settings changes.

FLOW_DESIGN ?= meshwork_thf
# FLOW_VARIANT=compact builds the compact derivative meshwork_thf_compact with the same scripts: revision
# 2's RTL (the patched copy that eco/eco.mk writes) on its own outline, in its own build folder. Its
# settings sit below the base's, stage by stage, and differ only where the outline asks for it.
FLOW_VARIANT ?=
ifeq ($(FLOW_VARIANT),compact)
FLOW_BUILD := build/$(FLOW_DESIGN)_compact
FLOW_RTL := $(patsubst rtl/%,build/eco2/src/rtl/%,rtl/thf_pkg.sv $(filter-out rtl/thf_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FLOW_RTL_SOURCE := build/eco2/src/design.json
else ifneq ($(FLOW_VARIANT),)
$(error FLOW_VARIANT is empty (the base) or compact, not $(FLOW_VARIANT))
endif
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_RTL ?= rtl/thf_pkg.sv $(filter-out rtl/thf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_RTL_SOURCE ?=
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys
# Runs repeat exactly only at one thread count. The records were made at eight.
FLOW_THREADS ?= 8
PYTHON_EXE ?= python3

# synthesis: LVT cells at the slow corner; from the floorplan on, repair may swap to SLVT where timing needs it
FLOW_VT ?= L
LAYOUT_VT ?= L SL
ABC_DELAY_PS ?= 900

# floorplan
CORE_UTILIZATION ?= 46
DIE_ASPECT ?= 1.5
CORE_MARGIN_UM ?= 2.16
# The outline was sized from the scan netlist of the RTL freeze (R1) and is fixed with it; empty, the
# die is sized again from the netlist at CORE_UTILIZATION and DIE_ASPECT.
DIE_OUTLINE_UM ?= 202.878 135.270
BANK_MACRO ?= fakeregfile_128x64
MACRO_HALO_UM ?= 1.08
MACRO_CHANNEL_UM ?= 8.0
MACRO_PAIR_GAP_UM ?= 2.16
LINK_STRIP_UM ?= 13.5
CHANNEL_MOUTH_UM ?= 3.0
# The compact derivative: a 3:2 die of at most three quarters of the base's 27,443.3 um2, the largest
# whole number of rows and sites inside the margin (doc/plan.rst, Compact derivative)
# power grid above M6: the base's straps over the banks only; the compact derivative adds a pair over
# each bank channel and at the core edges that lie far from a strap (trial C1's IR estimate)
PDN_CHANNEL_STRAPS ?= 0
PDN_EDGE_STRAP_UM ?= 0
ifeq ($(FLOW_VARIANT),compact)
CORE_UTILIZATION := 63
DIE_OUTLINE_UM := 175.608 117.180
PDN_CHANNEL_STRAPS := 1
PDN_EDGE_STRAP_UM := 6
endif

# placement and scan
PLACE_DENSITY ?= 0.55
SCAN_CHAINS_CLK ?= 8
# each clock gate's flops are chained up and down columns of this width
SCAN_COLUMN_UM ?= 5.4
PORT_BUFFER ?= BUFx2_ASAP7_75t_L
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L
# The compact derivative's placement density is set from the region under the band, where its logic
# gathers: the padded cells fill about 71% of the free area on average there.
ifeq ($(FLOW_VARIANT),compact)
PLACE_DENSITY := 0.78
endif

# routing layers of the kit, capped at M7 for signals
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
MIN_CLK_ROUTING_LAYER ?= M4
ROUTING_ADJUSTMENT ?= 0.25

# clock trees: SLVT buffers, since the insertion delay is held to 350 ps; LVT delay cells
CLOCK_TRUNK_BUFFERS ?= 2
CLOCK_TRUNK_CELL ?= BUFx16f_ASAP7_75t_SL
CLOCK_ROOT_CELL ?= BUFx12_ASAP7_75t_SL
CLOCK_TREE_CELLS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CLOCK_BANK_CELL ?= BUFx8_ASAP7_75t_SL
CLOCK_DELAY_CELL ?= BUFx2_ASAP7_75t_L
CLOCK_DELAY_STEP_PS ?= 20
GATE_ENABLE_CELL ?= BUFx4_ASAP7_75t_L

# repair after the tree, at the slow and fast corners
REPAIR_CORNERS ?= slow fast
SETUP_MARGIN_PS ?= 15
SLEW_MARGIN_PCT ?= 10
HOLD_MARGIN_PS ?= 10
HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# ECO on the routed database: the most cells that setup repair may swap (the name is older than the
# swap ECO, and kept so that the stages' stamps stand), and the hold slack that it must leave
ECO_SETUP_ITERATIONS ?= 1000
ECO_HOLD_MARGIN_PS ?= 2
# an endpoint under that margin takes delay cells until it has this much more
ECO_HOLD_TARGET_PS ?= 3
# fillers and decaps of every threshold flavour in use, since a row of SLVT cells takes SLVT fill
FILL_CELLS ?= $(foreach vt,$(LAYOUT_VT),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
GDS_ALLOW_EMPTY ?= fake.*

PLACE_SETTINGS = DESIGN_NAME=$(FLOW_DESIGN) FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_THREADS=$(FLOW_THREADS) FLOW_VT='$(FLOW_VT)' LAYOUT_VT='$(LAYOUT_VT)' \
  RTL_FILES='$(FLOW_RTL)' ABC_DELAY_PS=$(ABC_DELAY_PS) \
  CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT=$(DIE_ASPECT) CORE_MARGIN_UM=$(CORE_MARGIN_UM) DIE_OUTLINE_UM='$(DIE_OUTLINE_UM)' \
  BANK_MACRO=$(BANK_MACRO) MACRO_HALO_UM=$(MACRO_HALO_UM) MACRO_CHANNEL_UM=$(MACRO_CHANNEL_UM) \
  MACRO_PAIR_GAP_UM=$(MACRO_PAIR_GAP_UM) LINK_STRIP_UM=$(LINK_STRIP_UM) CHANNEL_MOUTH_UM=$(CHANNEL_MOUTH_UM) \
  PDN_CHANNEL_STRAPS=$(PDN_CHANNEL_STRAPS) PDN_EDGE_STRAP_UM=$(PDN_EDGE_STRAP_UM) \
  PLACE_DENSITY=$(PLACE_DENSITY) SCAN_CHAINS_CLK=$(SCAN_CHAINS_CLK) SCAN_COLUMN_UM=$(SCAN_COLUMN_UM) PORT_BUFFER=$(PORT_BUFFER) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER)
BACKEND_SETTINGS = ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT) CLOCK_TRUNK_BUFFERS=$(CLOCK_TRUNK_BUFFERS) CLOCK_TRUNK_CELL=$(CLOCK_TRUNK_CELL) \
  CLOCK_ROOT_CELL=$(CLOCK_ROOT_CELL) CLOCK_TREE_CELLS='$(CLOCK_TREE_CELLS)' CLOCK_BANK_CELL=$(CLOCK_BANK_CELL) GATE_ENABLE_CELL=$(GATE_ENABLE_CELL) \
  CLOCK_DELAY_CELL=$(CLOCK_DELAY_CELL) CLOCK_DELAY_STEP_PS=$(CLOCK_DELAY_STEP_PS) \
  SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) SLEW_MARGIN_PCT=$(SLEW_MARGIN_PCT) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)' ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) FILL_CELLS='$(FILL_CELLS)' GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)'
FLOW_SETTINGS = $(PLACE_SETTINGS) $(BACKEND_SETTINGS)
FLOW_ENV = env $(FLOW_SETTINGS)

# Stages up to detailed placement rerun only when their own settings change.
PLACE_STAGE_SETTINGS = $(filter-out FLOW_THREADS=%,$(PLACE_SETTINGS))
STAGE_SETTINGS = $(filter-out FLOW_THREADS=%,$(FLOW_SETTINGS))
FLOW_OPENROAD = $(FLOW_ENV) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)
FLOW_OPENROAD_CORNERS = $(FLOW_ENV) FLOW_CORNERS='$(REPAIR_CORNERS)' $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)
# A detailed routing session (the first route, the ECO stage's and each revision's incremental route)
# holds 20 to 26 GB on this design, and two at once do not fit a 47 GB machine: the kernel killed one
# when the compact derivative's first route ran beside the base's revision routes. Every such session
# takes this lock, which the base, the revisions and the derivative share, so that one runs at a time.
ROUTER_LOCK ?= build/router.lock
FLOW_ROUTER = mkdir -p $(dir $(ROUTER_LOCK)) && flock $(ROUTER_LOCK)
FLOW_PYTHON = $(FLOW_ENV) $(OPENROAD) -python -exit -threads $(FLOW_THREADS)
FLOW_LOGS = $(FLOW_BUILD)/logs

# A stamp holds the checksums of a stage's inputs and its settings, and is rewritten only when they change.
define flow_stamp
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@{ echo "$(strip $(2))"; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

PHONY_STAGES = cts route eco final gds route-report route-image eco-paths
.PHONY: $(PHONY_STAGES) synth floorplan scan place gpl gpl-report place-report place-image check-place check-place-bad check-floorplan check-floorplan-bad flow-clean flow-force

flow-force:

# constraints of each mode: its own file, then the shared clocks, interfaces and crossings
$(FLOW_BUILD)/$(FLOW_DESIGN).%.sdc: constraints/$(FLOW_DESIGN).%.sdc constraints/$(FLOW_DESIGN).sdc
	@mkdir -p $(@D)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/1_synth.sdc: $(FLOW_BUILD)/$(FLOW_DESIGN).func.sdc
	cp $< $@

# 1 synthesis
$(FLOW_BUILD)/1_synth.stamp: $(FLOW_RTL_SOURCE) flow-force
	$(call flow_stamp,$(FLOW_RTL) flow/synth.tcl flow/net_order.py,$(FLOW_VT) $(ABC_DELAY_PS) $(FLOW_RTL))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.stamp
	$(FLOW_ENV) $(YOSYS) -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@grep -E "^ +[0-9]+ .* cells$$" $(FLOW_BUILD)/reports/synth_stat.txt | tail -1

synth: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.sdc

# 2 floorplan: outline from the scan netlist, banks, taps, pins and power grid
FLOORPLAN_SCRIPTS = flow/load.tcl flow/die_size.py flow/floorplan.tcl flow/macro_place.py flow/floorplan_grid.tcl flow/pins.tcl flow/pdn.tcl

$(FLOW_BUILD)/2_floorplan.stamp: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.sdc flow-force
	$(call flow_stamp,$(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.sdc $(FLOORPLAN_SCRIPTS),$(PLACE_STAGE_SETTINGS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.stamp
	$(FLOW_PYTHON) flow/die_size.py > $(FLOW_LOGS)/2_0_die_size.log 2>&1 || { tail $(FLOW_LOGS)/2_0_die_size.log; exit 1; }
	@grep -E "^(cells|die|starting)" $(FLOW_LOGS)/2_0_die_size.log
	$(FLOW_OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/2_1_floorplan.log 2>&1 || { tail $(FLOW_LOGS)/2_1_floorplan.log; exit 1; }
	$(FLOW_PYTHON) flow/macro_place.py > $(FLOW_LOGS)/2_2_macro_place.log 2>&1 || { tail $(FLOW_LOGS)/2_2_macro_place.log; exit 1; }
	$(FLOW_OPENROAD) flow/floorplan_grid.tcl > $(FLOW_LOGS)/2_3_floorplan_grid.log 2>&1 || { tail $(FLOW_LOGS)/2_3_floorplan_grid.log; exit 1; }

floorplan: $(FLOW_BUILD)/2_floorplan.odb

# 3 scan flops in place of the plain ones
$(FLOW_BUILD)/2_scan_swap.stamp: $(FLOW_BUILD)/2_floorplan.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/2_floorplan.odb flow/scan_swap.py,)

$(FLOW_BUILD)/2_scan_swap.odb: $(FLOW_BUILD)/2_scan_swap.stamp
	$(FLOW_PYTHON) flow/scan_swap.py > $(FLOW_LOGS)/2_4_scan_swap.log 2>&1 || { tail $(FLOW_LOGS)/2_4_scan_swap.log; exit 1; }
	@grep "^swapped" $(FLOW_LOGS)/2_4_scan_swap.log

scan: $(FLOW_BUILD)/2_scan_swap.odb

# 4 global placement, then scan chains by location
$(FLOW_BUILD)/3_place.stamp: $(FLOW_BUILD)/2_scan_swap.odb $(FLOW_BUILD)/1_synth.sdc flow-force
	$(call flow_stamp,$(FLOW_BUILD)/2_scan_swap.odb $(FLOW_BUILD)/1_synth.sdc flow/load.tcl flow/global_place.tcl flow/pins.tcl flow/scan_stitch.py flow/clock_trace.py,$(PLACE_STAGE_SETTINGS))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.stamp
	$(FLOW_OPENROAD) flow/global_place.tcl > $(FLOW_LOGS)/3_1_global_place.log 2>&1 || { tail $(FLOW_LOGS)/3_1_global_place.log; exit 1; }
	$(FLOW_PYTHON) flow/scan_stitch.py > $(FLOW_LOGS)/3_2_scan_stitch.log 2>&1 || { tail $(FLOW_LOGS)/3_2_scan_stitch.log; exit 1; }
	@grep "^chain" $(FLOW_LOGS)/3_2_scan_stitch.log

# what CI runs: placement, then its own checks in both modes
check-place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/$(FLOW_DESIGN).func.sdc $(FLOW_BUILD)/$(FLOW_DESIGN).shift.sdc
	for mode in func shift; do \
	  $(FLOW_ENV) CHECK_MODE=$$mode $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/check_place.tcl > $(FLOW_LOGS)/3_check_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(MISS|check_place|constraints)" $(FLOW_LOGS)/3_check_$$mode.log | head -40; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(FLOW_PYTHON) flow/check_floorplan.py $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/2_scan_swap.odb

gpl: check-place check-floorplan

# the floorplan check must fail on a damaged copy, for each kind of damage
check-floorplan-bad: $(FLOW_BUILD)/3_place.odb
	$(FLOW_PYTHON) tests/cases/bad_floorplan/damage.py $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/bad_floorplan.odb
	$(FLOW_PYTHON) tests/cases/bad_floorplan/grow_netlist.py $(FLOW_BUILD)/2_scan_swap.odb $(FLOW_BUILD)/bad_scan_swap.odb
	@if $(FLOW_PYTHON) flow/check_floorplan.py $(FLOW_BUILD)/bad_floorplan.odb $(FLOW_BUILD)/bad_scan_swap.odb > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@grep -E "^(MISS|check_floorplan)" $(FLOW_LOGS)/check_floorplan_bad.log
	@while read -r topic; do \
	  grep -q "^MISS $$topic:" $(FLOW_LOGS)/check_floorplan_bad.log || { echo "check_floorplan did not report: $$topic"; exit 1; }; \
	done < tests/cases/bad_floorplan/expected_misses
	@echo "check_floorplan failed on every damage, as it must"

# check_place must fail on an overlapping bank, an unmatched constraint and an undelayed reset pin
check-place-bad: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/$(FLOW_DESIGN).func.sdc
	mkdir -p $(FLOW_BUILD)/bad_place/logs
	$(FLOW_PYTHON) tests/cases/bad_floorplan/overlap_bank.py $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/bad_place/3_place.odb
	grep -v "ports rst_n\]$$" $(FLOW_BUILD)/$(FLOW_DESIGN).func.sdc | cat - tests/cases/bad_floorplan/unmatched.sdc > $(FLOW_BUILD)/bad_place/$(FLOW_DESIGN).func.sdc
	@if $(FLOW_ENV) FLOW_BUILD=$(FLOW_BUILD)/bad_place CHECK_MODE=func $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/check_place.tcl > $(FLOW_LOGS)/check_place_bad.log 2>&1; then \
	  echo "check_place passed a bad placement"; exit 1; \
	fi
	@grep -E "^(MISS|check_place)" $(FLOW_LOGS)/check_place_bad.log
	@for topic in "sdc: .*not found" "setup: .*unconstrained endpoints" "macro: check_placement"; do \
	  grep -q "^MISS $$topic" $(FLOW_LOGS)/check_place_bad.log || { echo "check_place did not report: $$topic"; exit 1; }; \
	done
	@echo "check_place failed on every fault, as it must"

# 5 repair, detailed placement and setup repair at the slow corner
$(FLOW_BUILD)/3_place_detailed.stamp: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/1_synth.sdc flow-force
	$(call flow_stamp,$(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/1_synth.sdc flow/load.tcl flow/detail_place.tcl,$(PLACE_STAGE_SETTINGS))

$(FLOW_BUILD)/3_place_detailed.odb: $(FLOW_BUILD)/3_place_detailed.stamp
	$(FLOW_OPENROAD) flow/detail_place.tcl > $(FLOW_LOGS)/3_3_detail_place.log 2>&1 || { tail $(FLOW_LOGS)/3_3_detail_place.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/reports/3_place_detailed.txt: $(FLOW_BUILD)/3_place_detailed.odb
	$(FLOW_ENV) REPORT_STAGE=3_place_detailed REPORT_FILE=$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/report_place.tcl > $(FLOW_LOGS)/3_4_report.log 2>&1 || { tail $(FLOW_LOGS)/3_4_report.log; rm -f $@; exit 1; }
	@grep -A1 -E "^== (worst setup|total negative)" $@

place: $(FLOW_BUILD)/reports/3_place_detailed.txt

# short excerpts for runs/, written only when asked
gpl-report: $(FLOW_BUILD)/3_place.odb
	mkdir -p runs
	$(FLOW_ENV) REPORT_STAGE=3_place REPORT_FILE=runs/$(FLOW_DESIGN)_gpl.txt \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/report_place.tcl > $(FLOW_LOGS)/3_report_gpl.log 2>&1 || { tail $(FLOW_LOGS)/3_report_gpl.log; exit 1; }
	@echo runs/$(FLOW_DESIGN)_gpl.txt

place-report: $(FLOW_BUILD)/reports/3_place_detailed.txt
	mkdir -p runs
	cp $(FLOW_BUILD)/reports/3_place_detailed.txt runs/$(FLOW_DESIGN)_place.txt
	@echo runs/$(FLOW_DESIGN)_place.txt

# layout picture of the placed design
place-image: $(FLOW_BUILD)/3_place_detailed.odb
	$(FLOW_ENV) IMAGE_DEF=$(FLOW_BUILD)/3_place_detailed.def IMAGE_FILE=$(FLOW_BUILD)/reports/3_place_detailed.png \
	  klayout -zz -r flow/image.py > $(FLOW_LOGS)/3_5_image.log 2>&1 || { tail $(FLOW_LOGS)/3_5_image.log; exit 1; }
	@echo $(FLOW_BUILD)/reports/3_place_detailed.png

# 6 clock trees, then setup and hold repair at both corners
$(FLOW_BUILD)/4_1_cts.stamp: $(FLOW_BUILD)/3_place_detailed.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/3_place_detailed.odb $(FLOW_BUILD)/1_synth.sdc flow/load.tcl flow/cts.tcl,$(STAGE_SETTINGS))

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/4_1_cts.stamp
	$(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_LOGS)/4_1_cts.log 2>&1 || { tail $(FLOW_LOGS)/4_1_cts.log; rm -f $@; exit 1; }
	@grep -E "^(trunk|tree nets|leaf|bank clock)" $(FLOW_LOGS)/4_1_cts.log

$(FLOW_BUILD)/4_cts.stamp: $(FLOW_BUILD)/4_1_cts.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/4_1_cts.odb flow/load.tcl flow/cts_repair.tcl,$(STAGE_SETTINGS) $(REPAIR_CORNERS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.stamp
	$(FLOW_OPENROAD_CORNERS) flow/cts_repair.tcl > $(FLOW_LOGS)/4_2_cts_repair.log 2>&1 || { tail $(FLOW_LOGS)/4_2_cts_repair.log; rm -f $@; exit 1; }
	@grep -E "^(worst slack|tns)" $(FLOW_LOGS)/4_2_cts_repair.log | tail -3

cts: $(FLOW_BUILD)/4_cts.odb

# 7 global route with repair, detailed route, antennas and fill
$(FLOW_BUILD)/5_1_grt.stamp: $(FLOW_BUILD)/4_cts.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/4_cts.odb flow/load.tcl flow/global_route.tcl,$(STAGE_SETTINGS) $(REPAIR_CORNERS))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.stamp
	$(FLOW_OPENROAD_CORNERS) flow/global_route.tcl > $(FLOW_LOGS)/5_1_global_route.log 2>&1 || { tail $(FLOW_LOGS)/5_1_global_route.log; rm -f $@; exit 1; }
	@grep -E "^(worst slack|tns)" $(FLOW_LOGS)/5_1_global_route.log | tail -3

$(FLOW_BUILD)/5_2_route.stamp: $(FLOW_BUILD)/5_1_grt.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/5_1_grt.odb flow/load.tcl flow/detail_route.tcl,$(STAGE_SETTINGS))

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.stamp
	$(FLOW_ROUTER) $(FLOW_OPENROAD) flow/detail_route.tcl > $(FLOW_LOGS)/5_2_detail_route.log 2>&1 || { tail $(FLOW_LOGS)/5_2_detail_route.log; rm -f $@; exit 1; }
	@grep -E "violations|ANT-" $(FLOW_LOGS)/5_2_detail_route.log | tail -3

# 8 ECO on the routed database: setup and slew repair by threshold swaps on extracted parasitics at both
# corners, a repeater on a net whose wire the swaps leave too slow, and a delay cell at an endpoint
# under the hold margin, written as lists of edits; a second session applies them to the routed
# database, and routes again only nets whose pins an edit moved (a threshold swap moves none).
$(FLOW_BUILD)/5_3_eco.stamp: $(FLOW_BUILD)/5_2_route.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/5_2_route.odb flow/load.tcl flow/extract.tcl flow/eco.tcl flow/eco_hold.tcl,$(STAGE_SETTINGS) $(REPAIR_CORNERS))

$(FLOW_BUILD)/5_3_eco_changes.txt: $(FLOW_BUILD)/5_3_eco.stamp
	$(FLOW_OPENROAD_CORNERS) flow/eco.tcl > $(FLOW_LOGS)/5_3_eco.log 2>&1 || { tail $(FLOW_LOGS)/5_3_eco.log; rm -f $@; exit 1; }
	@grep -E "^(== |worst slack|tns|slew violations|ECO:)" $(FLOW_LOGS)/5_3_eco.log

$(FLOW_BUILD)/5_4_eco_route.stamp: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_3_eco_changes.txt flow-force
	$(call flow_stamp,$(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_3_eco_changes.txt $(FLOW_BUILD)/5_3_eco_hold.txt $(FLOW_BUILD)/5_3_eco_repeaters.txt flow/load.tcl flow/eco_route.tcl flow/eco_route_procs.tcl flow/eco_hold.tcl flow/eco_route_retry.sh,$(STAGE_SETTINGS))

$(FLOW_BUILD)/5_4_eco_route.odb: $(FLOW_BUILD)/5_4_eco_route.stamp
	$(FLOW_ROUTER) flow/eco_route_retry.sh $(FLOW_LOGS)/5_4_eco_route.log $(FLOW_BUILD)/5_4_eco_prefree.txt \
	  $(FLOW_OPENROAD) flow/eco_route.tcl || { tail $(FLOW_LOGS)/5_4_eco_route.log; rm -f $@; exit 1; }
	@grep -E "violations|ANT-|ECO:" $(FLOW_LOGS)/5_4_eco_route.log | tail -4

route: $(FLOW_BUILD)/5_2_route.odb

eco: $(FLOW_BUILD)/5_4_eco_route.odb

# 9 final database, DEF and netlist from the ECO's routed database, then the GDS with the cells as instances
$(FLOW_BUILD)/6_final.stamp: $(FLOW_BUILD)/5_4_eco_route.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/5_4_eco_route.odb flow/load.tcl flow/final.tcl,$(STAGE_SETTINGS))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp
	$(FLOW_OPENROAD) flow/final.tcl > $(FLOW_LOGS)/6_1_final.log 2>&1 || { tail $(FLOW_LOGS)/6_1_final.log; rm -f $@; exit 1; }

final: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/klayout.lyt: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(FLOW_BUILD) --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(LAYOUT_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/$(BANK_MACRO).lef

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	$(FLOW_ENV) klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,$(LAYOUT_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$(FLOW_BUILD)/6_final.new.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_2_gds.log 2>&1 || { tail $(FLOW_LOGS)/6_2_gds.log; exit 1; }
	@if grep -E "ERROR|WARN.*via" $(FLOW_LOGS)/6_2_gds.log; then echo "GDS merge reported errors"; exit 1; fi
	mv $(FLOW_BUILD)/6_final.new.gds $@

gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/reports/6_final.txt: $(FLOW_BUILD)/6_final.odb flow/report_route.tcl flow/extract.tcl
	$(FLOW_ENV) FLOW_CORNERS='$(REPAIR_CORNERS)' REPORT_FILE=$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/report_route.tcl > $(FLOW_LOGS)/6_3_report.log 2>&1 || { tail $(FLOW_LOGS)/6_3_report.log; rm -f $@; exit 1; }
	@grep -A1 -E "^== (worst setup slack|worst hold slack)" $@

route-report: $(FLOW_BUILD)/reports/6_final.txt
	cp $< runs/$(FLOW_DESIGN)_route.txt
	@echo runs/$(FLOW_DESIGN)_route.txt

# setup slack where the ECOs land, on the sign-off run's slow-corner parasitics
ECO_PATHS_SPEF ?= build/signoff/full/parasitics/SS.spef

eco-paths: $(FLOW_BUILD)/6_final.odb
	$(FLOW_ENV) REPORT_DB=$(FLOW_BUILD)/6_final.odb REPORT_SDC=$(FLOW_BUILD)/1_synth.sdc REPORT_SPEF=$(ECO_PATHS_SPEF) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/report_eco_paths.tcl > $(FLOW_LOGS)/6_5_eco_paths.log 2>&1 || { tail $(FLOW_LOGS)/6_5_eco_paths.log; exit 1; }
	@grep "^lane" $(FLOW_LOGS)/6_5_eco_paths.log

route-image: $(FLOW_BUILD)/6_final.odb
	$(FLOW_ENV) IMAGE_DEF=$(FLOW_BUILD)/6_final.def IMAGE_FILE=$(FLOW_BUILD)/reports/6_final.png \
	  klayout -zz -r flow/image.py > $(FLOW_LOGS)/6_4_image.log 2>&1 || { tail $(FLOW_LOGS)/6_4_image.log; exit 1; }
	@echo $(FLOW_BUILD)/reports/6_final.png

flow-clean:
	rm -rf $(FLOW_BUILD)

# clock arrival at the port registers and at every clock pin, a session for each corner, on a routed
# database and the sign-off run's parasitics (flow/report_clock_arrival.tcl)
CLOCK_ARRIVAL_DB ?= $(FLOW_BUILD)/6_final.odb
CLOCK_ARRIVAL_SPEF_DIR ?= build/signoff/full/parasitics
CLOCK_ARRIVAL_OUT ?= $(FLOW_BUILD)/reports/clock_arrival.txt

.PHONY: clock-arrival
clock-arrival:
	@mkdir -p $(dir $(CLOCK_ARRIVAL_OUT)) $(FLOW_LOGS)
	@rm -f $(CLOCK_ARRIVAL_OUT).new
	@for corner in SS TT FF; do \
	  $(FLOW_ENV) REPORT_CORNER=$$corner REPORT_DB=$(CLOCK_ARRIVAL_DB) REPORT_SDC=$(FLOW_BUILD)/1_synth.sdc \
	    REPORT_SPEF=$(CLOCK_ARRIVAL_SPEF_DIR)/$$corner.spef \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/report_clock_arrival.tcl > $(FLOW_LOGS)/clock_arrival_$$corner.log 2>&1 \
	    || { tail $(FLOW_LOGS)/clock_arrival_$$corner.log; exit 1; }; \
	  grep "^clock " $(FLOW_LOGS)/clock_arrival_$$corner.log >> $(CLOCK_ARRIVAL_OUT).new; \
	done
	@echo "# $(CLOCK_ARRIVAL_DB), parasitics $(CLOCK_ARRIVAL_SPEF_DIR)" | cat - $(CLOCK_ARRIVAL_OUT).new > $(CLOCK_ARRIVAL_OUT)
	@rm -f $(CLOCK_ARRIVAL_OUT).new
	@cat $(CLOCK_ARRIVAL_OUT)

# the trial's figures on a placed or clock-tree database: density of each floorplan region and
# OpenROAD's IR estimate (flow/report_regions.py, flow/report_ir.tcl); REPORT_STAGE names the database
REPORT_STAGE ?= 4_cts
.PHONY: region-report ir-report
region-report:
	$(FLOW_PYTHON) flow/report_regions.py $(FLOW_BUILD)/$(REPORT_STAGE).odb > $(FLOW_LOGS)/regions_$(REPORT_STAGE).log 2>&1 || { tail $(FLOW_LOGS)/regions_$(REPORT_STAGE).log; exit 1; }
	@grep "^region" $(FLOW_LOGS)/regions_$(REPORT_STAGE).log

ir-report:
	$(FLOW_ENV) REPORT_DB=$(FLOW_BUILD)/$(REPORT_STAGE).odb REPORT_SDC=$(FLOW_BUILD)/1_synth.sdc \
	  REPORT_OUT=$(FLOW_BUILD)/reports $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/report_ir.tcl > $(FLOW_LOGS)/ir_$(REPORT_STAGE).log 2>&1 || { tail $(FLOW_LOGS)/ir_$(REPORT_STAGE).log; exit 1; }
	@grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(FLOW_LOGS)/ir_$(REPORT_STAGE).log
	@python3 flow/ir_worst.py $(FLOW_BUILD)/reports/ir_VDD.csv 0.7
	@python3 flow/ir_worst.py $(FLOW_BUILD)/reports/ir_VSS.csv 0

# the floorplan settings of the base and of the compact derivative against their outline targets, and
# the same check on a damaged copy of each, which must fail (tests/cases/bad_outline)
.PHONY: check-outline check-outline-one check-outline-bad
check-outline:
	@$(MAKE) --no-print-directory check-outline-one FLOW_VARIANT=
	@$(MAKE) --no-print-directory check-outline-one FLOW_VARIANT=compact

check-outline-one:
	env $(PLACE_SETTINGS) FLOW_VARIANT=$(FLOW_VARIANT) python3 flow/check_outline.py

check-outline-bad:
	@while read -r variant topic; do \
	  case_variant=$$variant; [ $$variant = base ] && case_variant=; \
	  overrides=$$(grep -v '^#' tests/cases/bad_outline/$$variant.env | tr '\n' ' '); \
	  if eval $(MAKE) --no-print-directory check-outline-one FLOW_VARIANT=$$case_variant $$overrides > build/check_outline_bad_$$variant.log 2>&1; then \
	    echo "check_outline passed the damaged $$variant settings"; exit 1; \
	  fi; \
	  grep -E "^(MISS|check_outline)" build/check_outline_bad_$$variant.log; \
	  grep -q "^MISS $$topic:" build/check_outline_bad_$$variant.log || { echo "check_outline did not report: $$variant $$topic"; exit 1; }; \
	done < tests/cases/bad_outline/expected_misses
	@echo "check_outline failed on each damaged configuration, as it must"
