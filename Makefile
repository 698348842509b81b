# Meshwork-THF: models, bench, implementation flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tb/bench.mk
include flow/flow.mk
include checks/checks.mk
include flow/views.mk
include eco/eco.mk

SIGNOFF_CONFIG := signoff/meshwork_thf.toml
SIGNOFF_THREADS ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

.PHONY: all ci model model-unit signoff-function signoff-eco-function signoff-compact-lock signoff-early signoff views

all: place

# reference model unit tests
model-unit:
	python3 -m unittest discover -s tests -p 'test_*.py'

# Murphi models, outside CI
MURPHI_MODELS := $(wildcard model/murphi/*.m)

model: $(MURPHI_MODELS:model/murphi/%.m=build/model/%.log)

build/model/%.log: model/murphi/%.m
	@mkdir -p $(@D)
	command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	rumur --threads 4 --output build/model/$*.c $<
	cc -O2 -mcx16 -o build/model/$* build/model/$*.c -lpthread
	timeout 300 build/model/$* > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	mv $@.new $@
	@grep -E "states|No error found" $@

# sign-off groups that CI runs
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# each revision's function checks, on its patched copy
signoff-eco-function: eco-sources eco-except-placeholder
	@status=0; \
	for revision in $(ECO_REVISIONS); do \
	  signoff run signoff/meshwork_thf_eco$$revision.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco$$revision-function || status=1; \
	done; \
	exit $$status

# the compact derivative's lock check: its configuration includes its own locked limits
signoff-compact-lock:
	signoff run signoff/meshwork_thf_compact.toml -j $(SIGNOFF_THREADS) --only lock --out build/signoff/compact-lock

signoff-early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# The whole sign-off of the base and of both revisions. Each configuration gets its full run, the own
# checks on its database, and then the release run, which compares the figures with runs/signoff.csv
# (a run with SIGNOFF_ARGS=--record renews them first). The three chains run side by side under
# make -j, so that the base's sign-off runs while the revisions' layouts are built; the runs that
# record go one after another, since they write one file. Every step goes ahead whatever the one
# before it gave, writes its verdict to build/signoff/status/, and the last step reads them all.
# The compact derivative is not part of release 1.0 and joins only when asked for
# (SIGNOFF_TARGETS='base eco1 eco2 compact'). Its chain then runs beside the base's, in a make of its
# own (FLOW_VARIANT=compact) at COMPACT_THREADS.
# Two jobs at a time: a detailed routing session holds 20 to 28 GB, and at four jobs a revision's
# routing beside three sign-off steps ran a 47 GB machine out of memory (the kernel ended the route).
# Routing sessions also take one lock (ROUTER_LOCK, flow/flow.mk), and no sign-off step starts before
# the last layout is built (below). One `signoff run` holds 10 GB in the tool itself and more in the
# tools it starts, and in R11 two of them side by side ran the machine out of memory again (the
# kernel ended revision 2's run), so every `signoff run` step takes one lock (SIGNOFF_LOCK) and only
# the own checks run beside it.
SIGNOFF_JOBS ?= 2
SIGNOFF_LOCK ?= build/signoff.lock
SIGNOFF_ONE = mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK)
COMPACT_THREADS ?= 6
SIGNOFF_STATUS = build/signoff/status
SIGNOFF_TARGETS ?= base $(ECO_REVISIONS:%=eco%)
signoff_config_base = $(SIGNOFF_CONFIG)
signoff_config_eco1 = signoff/meshwork_thf_eco1.toml
signoff_config_eco2 = signoff/meshwork_thf_eco2.toml
signoff_config_compact = signoff/meshwork_thf_compact.toml
signoff_out_base = full
signoff_out_eco1 = eco1
signoff_out_eco2 = eco2
signoff_out_compact = compact
signoff_own_compact = FLOW_VARIANT=compact FLOW_THREADS=$(COMPACT_THREADS)
signoff_own_base =
signoff_own_eco1 = OWN_CHECK_DB=$(ECO_BUILD)/eco1/layout/6_final.odb OWN_CHECKS_BUILD=build/ownchecks/eco1 XPROP_SOURCE=$(ECO_BUILD)/eco1/synth/1_synth.v
signoff_own_eco2 = OWN_CHECK_DB=$(ECO_BUILD)/eco2/layout/6_final.odb OWN_CHECKS_BUILD=build/ownchecks/eco2 XPROP_SOURCE=$(ECO_BUILD)/eco2/synth/1_synth.v

# a step's command, its log and its verdict line; the step itself always succeeds
define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	@if $(2) > $(SIGNOFF_STATUS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	line=$$(grep -E "^(SIGNOFF |own-checks:)" $(SIGNOFF_STATUS)/$(1).log | tail -1); \
	echo "$$result $(1): $$line" | tee $(SIGNOFF_STATUS)/$(1).txt
endef

.PHONY: signoff-steps $(foreach t,$(SIGNOFF_TARGETS),signoff-run-$(t) signoff-own-$(t) signoff-release-$(t))

signoff-run-base signoff-own-base: gds
signoff-run-eco1 signoff-own-eco1: eco1-layout
signoff-run-eco2 signoff-own-eco2: eco2-layout
signoff-run-eco1: | signoff-run-base
signoff-run-eco2: | signoff-run-eco1
signoff-run-compact signoff-own-compact: compact-gds
signoff-run-compact: | signoff-run-eco2
# Every layout of the run is built before any sign-off step starts. A revision's incremental route
# peaked at 28 GB, and beside one sign-off step and a report of 3 GB the kernel
# ended it on a 47 GB machine; the sign-off steps then run with no routing beside them.
signoff_layout_base = gds
signoff_layout_eco1 = eco1-layout
signoff_layout_eco2 = eco2-layout
signoff_layout_compact = compact-gds
$(foreach t,$(SIGNOFF_TARGETS),signoff-run-$(t) signoff-own-$(t)): | $(foreach t,$(SIGNOFF_TARGETS),$(signoff_layout_$(t)))

.PHONY: compact-gds
compact-gds:
	$(MAKE) --no-print-directory gds FLOW_VARIANT=compact FLOW_THREADS=$(COMPACT_THREADS)

$(foreach t,$(SIGNOFF_TARGETS),signoff-run-$(t)):
	$(call signoff_step,run-$(@:signoff-run-%=%),$(SIGNOFF_ONE) signoff run $(signoff_config_$(@:signoff-run-%=%)) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(signoff_out_$(@:signoff-run-%=%)))

$(foreach t,$(SIGNOFF_TARGETS),signoff-own-$(t)):
	$(call signoff_step,own-$(@:signoff-own-%=%),$(MAKE) --no-print-directory own-checks $(signoff_own_$(@:signoff-own-%=%)))

$(foreach t,$(SIGNOFF_TARGETS),signoff-release-$(t)): signoff-release-%: signoff-run-%
	$(call signoff_step,release-$*,$(SIGNOFF_ONE) signoff run $(signoff_config_$*) -j $(SIGNOFF_THREADS) --release --out build/signoff/$(signoff_out_$*)-release)

# the full runs first, so that at two jobs make starts each revision's layout, which the next run
# waits for, ahead of the own checks and the release runs
signoff-steps: $(foreach step,run own release,$(SIGNOFF_TARGETS:%=signoff-$(step)-%))

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-steps
	@echo "== sign-off of the base and the revisions"
	@failed=0; for t in $(SIGNOFF_TARGETS); do for step in run own release; do \
	  if [ -f $(SIGNOFF_STATUS)/$$step-$$t.txt ]; then cat $(SIGNOFF_STATUS)/$$step-$$t.txt; \
	  else echo "FAIL $$step-$$t: did not run"; failed=$$((failed + 1)); continue; fi; \
	  grep -q "^PASS" $(SIGNOFF_STATUS)/$$step-$$t.txt || failed=$$((failed + 1)); \
	done; done; \
	echo "signoff: $$failed steps failed"; test $$failed -eq 0

# hand-off views of the base, of revisions 1 and 2 and of the compact derivative (flow/views.mk)
views: views-base views-eco1 views-eco2 views-compact

# every CI step runs, and the last line counts them
CI_STEPS := model-unit signoff-function signoff-eco-function signoff-compact-lock check-outline check-outline-bad gpl signoff-early check-floorplan-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
