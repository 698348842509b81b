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

.PHONY: all ci model model-unit signoff-function signoff-eco-function signoff-early signoff views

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
signoff-eco-function: eco-sources
	@status=0; \
	for revision in $(ECO_REVISIONS); do \
	  signoff run signoff/meshwork_thf_eco$$revision.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco$$revision-function || status=1; \
	done; \
	exit $$status

signoff-early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# The whole sign-off of the base and of both revisions, each followed by the checks of our own on
# its database; every run goes ahead whatever the one before it gave.
signoff: gds eco-layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for revision in $(ECO_REVISIONS); do \
	  signoff run signoff/meshwork_thf_eco$$revision.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/eco$$revision || status=1; \
	  $(MAKE) --no-print-directory own-checks OWN_CHECK_DB=$(ECO_BUILD)/eco$$revision/layout/6_final.odb \
	    OWN_CHECKS_BUILD=build/ownchecks/eco$$revision XPROP_SOURCE=$(ECO_BUILD)/eco$$revision/synth/1_synth.v || status=1; \
	done; \
	exit $$status

# hand-off views of the base and of revisions 1 and 2 (flow/views.mk)
views: views-base views-eco1 views-eco2

# every CI step runs, and the last line counts them
CI_STEPS := model-unit signoff-function signoff-eco-function gpl signoff-early check-floorplan-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
