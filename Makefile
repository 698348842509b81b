# Meshwork-THF: models, bench, implementation flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tb/bench.mk
include flow/flow.mk
include checks/checks.mk

SIGNOFF_CONFIG := signoff/meshwork_thf.toml
SIGNOFF_THREADS ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

.PHONY: all ci model model-unit signoff-function signoff-early signoff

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

signoff-early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# the whole sign-off on the routed design, then the checks of our own; both always run
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# every CI step runs, and the last line counts them
CI_STEPS := model-unit signoff-function gpl signoff-early check-floorplan-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
