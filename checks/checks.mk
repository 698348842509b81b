# Own checks of the targets that the sign-off command does not judge, read after flow/flow.mk

OWN_CHECKS_BUILD ?= build/ownchecks
OWN_CHECKS_THREADS ?= 4
OWN_CHECK_DB ?= $(FLOW_BUILD)/6_final.odb
OWN_CHECK_FLOORPLAN_DB ?= $(FLOW_BUILD)/2_scan_swap.odb
OWN_CHECK_SDC ?= $(FLOW_BUILD)/$(FLOW_DESIGN).func.sdc
OWN_CHECK_UNBUILT_TREE_DB ?= $(FLOW_BUILD)/3_place_detailed.odb

# empty: the scan netlist is written from OWN_CHECK_DB
OWN_CHECK_NETLIST ?=

# Icarus 13 stops at the RTL's named assignment patterns (thf_pkg.sv, thf_lane.sv), so the
# four-state run takes the synthesized netlist. Set XPROP_SOURCE=rtl once Icarus reads them.
XPROP_SOURCE ?= $(FLOW_BUILD)/1_synth.v

# targets of the specification and the plan
INSERTION_LIMIT_PS := 350
SLVT_LIMIT_PCT := 28
STARTING_UTILIZATION_PCT := 46
UTILIZATION_TOLERANCE_PCT := 1
OUTLINE_ASPECT := 1.5
PLANNED_INSTANCES := 70000
# The compact derivative has its own outline in place of the specification's 46% (doc/plan.rst,
# Compact derivative); every other target stays.
ifeq ($(FLOW_VARIANT),compact)
STARTING_UTILIZATION_PCT := 63
OWN_CHECKS_BUILD := build/ownchecks/compact
endif

OWN_CHECKS := scan-shift xprop-reset clock-insertion slvt-share starting-utilization instance-count
OWN_PYTHON = $(FLOW_ENV) $(OPENROAD) -python -exit -threads $(OWN_CHECKS_THREADS)
OWN_BAD = $(OWN_CHECKS_BUILD)/bad

# A check passes only when it exits 0 and its last result line says PASS.
# $(1) check name, $(2) time limit in seconds, $(3) command
define own_check
	@mkdir -p $(OWN_CHECKS_BUILD)/$(1)
	@timeout $(2) $(3) > $(OWN_CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	line=$$(grep "^own-check $(1): " $(OWN_CHECKS_BUILD)/$(1).log | tail -1); \
	if [ -z "$$line" ]; then line="own-check $(1): FAIL could not run (exit $$status), see $(OWN_CHECKS_BUILD)/$(1).log"; \
	elif [ $$status -ne 0 ] && [ "$${line#*: PASS}" != "$$line" ]; then line="own-check $(1): FAIL exit $$status after a PASS line"; fi; \
	echo "$$line"; \
	[ $$status -eq 0 ] && [ "$${line#*: PASS}" != "$$line" ]
endef

# On its bad input a check must exit non-zero with a FAIL line that matches $(4).
define own_check_bad
	@mkdir -p $(OWN_BAD)/$(1)
	@timeout $(2) $(3) > $(OWN_BAD)/$(1).log 2>&1; status=$$?; \
	line=$$(grep "^own-check $(1): " $(OWN_BAD)/$(1).log | tail -1); \
	echo "bad input: $${line:-no result line (exit $$status)}"; \
	if [ $$status -ne 0 ] && echo "$$line" | grep -Eq '^own-check $(1): FAIL .*$(4)'; then \
	  echo "own-check $(1) failed on its bad input, as it must"; \
	else \
	  echo "own-check $(1) did not fail on its bad input as expected, see $(OWN_BAD)/$(1).log"; exit 1; \
	fi
endef

# damaged copy of a database, or a netlist written from one: $(1) kind, $(2) input, $(3) output
define own_damage
	@mkdir -p $(OWN_BAD)
	@$(OWN_PYTHON) tests/cases/own_checks/damage_database.py $(1) $(2) $(3) > $(OWN_BAD)/damage_$(1).log 2>&1 || { tail $(OWN_BAD)/damage_$(1).log; exit 1; }
	@grep "^damage:" $(OWN_BAD)/damage_$(1).log
endef

.PHONY: own-checks own-checks-bad $(addprefix own-,$(OWN_CHECKS)) $(addsuffix -bad,$(addprefix own-,$(OWN_CHECKS)))

# scan shift through every chain
own-scan-shift:
	$(call own_check,scan_shift,3600,$(OWN_PYTHON) checks/scan_shift.py $(OWN_CHECK_DB) $(OWN_CHECKS_BUILD)/scan_shift $(OWN_CHECK_NETLIST))

own-scan-shift-bad:
	$(call own_damage,scan_si,$(OWN_CHECK_DB),$(OWN_BAD)/scan_si.v)
	$(call own_check_bad,scan_shift,3600,$(OWN_PYTHON) checks/scan_shift.py $(OWN_CHECK_DB) $(OWN_BAD)/scan_shift $(OWN_BAD)/scan_si.v,8 of 9 chains shift)

# no unknown control output after both resets
own-xprop-reset:
	$(call own_check,xprop_reset,1800,$(FLOW_ENV) python3 checks/xprop_reset.py $(XPROP_SOURCE) $(OWN_CHECKS_BUILD)/xprop_reset)

own-xprop-reset-bad:
	@mkdir -p $(OWN_BAD)
	@python3 tests/cases/own_checks/unreset_valid.py $(XPROP_SOURCE) $(OWN_BAD)/unreset_valid.v
	$(call own_check_bad,xprop_reset,1800,$(FLOW_ENV) python3 checks/xprop_reset.py $(OWN_BAD)/unreset_valid.v $(OWN_BAD)/xprop_reset,1 of 16 control outputs unknown)

# clock insertion delay with the tree built
own-clock-insertion:
	$(call own_check,clock_insertion,1800,$(FLOW_ENV) FLOW_THREADS=$(OWN_CHECKS_THREADS) FLOW_CORNERS=slow CHECK_DB=$(OWN_CHECK_DB) CHECK_SDC=$(OWN_CHECK_SDC) \
	  CHECK_WORK=$(OWN_CHECKS_BUILD)/clock_insertion INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) $(OPENROAD) -exit -no_init -threads $(OWN_CHECKS_THREADS) checks/clock_insertion.tcl)

own-clock-insertion-bad:
	$(call own_check_bad,clock_insertion,1800,$(FLOW_ENV) FLOW_THREADS=$(OWN_CHECKS_THREADS) FLOW_CORNERS=slow CHECK_DB=$(OWN_CHECK_UNBUILT_TREE_DB) CHECK_SDC=$(OWN_CHECK_SDC) \
	  CHECK_WORK=$(OWN_BAD)/clock_insertion INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) $(OPENROAD) -exit -no_init -threads $(OWN_CHECKS_THREADS) checks/clock_insertion.tcl,no propagated tree)

# SLVT share of the cells
own-slvt-share:
	$(call own_check,slvt_share,600,$(OWN_PYTHON) checks/slvt_share.py $(OWN_CHECK_DB) $(SLVT_LIMIT_PCT))

own-slvt-share-bad:
	$(call own_damage,slvt,$(OWN_CHECK_DB),$(OWN_BAD)/slvt.odb)
	$(call own_check_bad,slvt_share,600,$(OWN_PYTHON) checks/slvt_share.py $(OWN_BAD)/slvt.odb $(SLVT_LIMIT_PCT),cells are SLVT)

# starting utilization and outline at floorplan
own-starting-utilization:
	$(call own_check,starting_utilization,600,$(OWN_PYTHON) checks/starting_utilization.py $(OWN_CHECK_FLOORPLAN_DB) \
	  $(STARTING_UTILIZATION_PCT) $(UTILIZATION_TOLERANCE_PCT) $(OUTLINE_ASPECT))

own-starting-utilization-bad:
	$(call own_damage,outline,$(OWN_CHECK_FLOORPLAN_DB),$(OWN_BAD)/outline.odb)
	$(call own_check_bad,starting_utilization,600,$(OWN_PYTHON) checks/starting_utilization.py $(OWN_BAD)/outline.odb \
	  $(STARTING_UTILIZATION_PCT) $(UTILIZATION_TOLERANCE_PCT) $(OUTLINE_ASPECT),misses aspect)

# routed instance count against the planned size
own-instance-count:
	$(call own_check,instance_count,600,$(OWN_PYTHON) checks/instance_count.py $(OWN_CHECK_DB) $(PLANNED_INSTANCES))

own-instance-count-bad:
	$(call own_damage,extra_cells,$(OWN_CHECK_DB),$(OWN_BAD)/extra_cells.odb)
	$(call own_check_bad,instance_count,600,$(OWN_PYTHON) checks/instance_count.py $(OWN_BAD)/extra_cells.odb $(PLANNED_INSTANCES),standard cells)

# every check runs, and the last line counts them
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-checks-bad:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check-bad; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks-bad: $$passed of $$((passed + failed)) checks failed on their bad input"; \
	test $$failed -eq 0
