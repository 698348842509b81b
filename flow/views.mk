# Hand-off views of each revision's routed database, read after flow/flow.mk

VIEWS_ROOT ?= build/views
VIEWS_CORNERS ?= ss tt ff
VIEWS_MODES ?= func shift
VIEWS_CONSTRAINTS ?= constraints

VIEWS_ODB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_OUT ?= $(VIEWS_ROOT)/base
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)

.PHONY: views-base views-eco1 views-eco2 views-compact views-one

# revisions 0 to 2: the base, ECO 1 on it, and ECOs 1 and 2
views-base:
	$(MAKE) --no-print-directory views-one VIEWS_ODB=$(FLOW_BUILD)/6_final.odb VIEWS_OUT=$(VIEWS_ROOT)/base

views-eco1:
	$(MAKE) --no-print-directory views-one VIEWS_ODB=build/eco1/layout/6_final.odb VIEWS_OUT=$(VIEWS_ROOT)/eco1

views-eco2:
	$(MAKE) --no-print-directory views-one VIEWS_ODB=build/eco2/layout/6_final.odb VIEWS_OUT=$(VIEWS_ROOT)/eco2

# the compact derivative, from its own build folder
views-compact:
	$(MAKE) --no-print-directory views-one VIEWS_ODB=build/meshwork_thf_compact/6_final.odb VIEWS_OUT=$(VIEWS_ROOT)/compact

VIEWS_NAME = $(VIEWS_OUT)/$(FLOW_DESIGN)
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_LIBERTY = $(VIEWS_CORNERS:%=$(VIEWS_NAME)_%.lib)
VIEWS_SPEF = $(VIEWS_LIBERTY:.lib=.spef)
VIEWS_SDC = $(VIEWS_MODES:%=$(VIEWS_NAME).%.sdc)

# any one database: make views-one VIEWS_ODB=PATH/6_final.odb VIEWS_OUT=build/views/NAME
VIEWS_SESSION = $(FLOW_ENV) VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNERS='$(VIEWS_CORNERS)' \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl

views-one: $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pg.v $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SDC)
	@ls -l $^

$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# constraints of each mode as the flow reads them, and the functional ones without the driving cell for the models
.SECONDARY: $(VIEWS_MODES:%=$(VIEWS_OUT)/constraints/$(FLOW_DESIGN).%.sdc)

$(VIEWS_OUT)/constraints/$(FLOW_DESIGN).%.sdc: $(VIEWS_CONSTRAINTS)/$(FLOW_DESIGN).%.sdc $(VIEWS_CONSTRAINTS)/$(FLOW_DESIGN).sdc
	@mkdir -p $(@D)
	cat $^ > $@

$(VIEWS_OUT)/constraints/$(FLOW_DESIGN).model.sdc: $(VIEWS_OUT)/constraints/$(FLOW_DESIGN).func.sdc
	grep -v -E '^\s*set_driving_cell\b' $< > $@.new
	@if grep -n -E '^[^#]*set_driving_cell' $@.new; then echo "views: a driving cell is left in $@"; rm $@.new; exit 1; fi
	mv $@.new $@

$(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pg.v &: $(VIEWS_ODB) flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=abstract $(VIEWS_SESSION) > $(VIEWS_LOGS)/abstract.log 2>&1 \
	  || { tail $(VIEWS_LOGS)/abstract.log; rm -f $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pg.v; exit 1; }
	@grep "^physical-only" $(VIEWS_LOGS)/abstract.log

# SPEF and Liberty of one corner, in a session with only that corner's libraries
$(VIEWS_NAME)_%.lib $(VIEWS_NAME)_%.spef: $(VIEWS_ODB) $(VIEWS_OUT)/constraints/$(FLOW_DESIGN).model.sdc flow/views.tcl flow/extract.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=corner VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_OUT)/constraints/$(FLOW_DESIGN).model.sdc \
	  $(VIEWS_SESSION) > $(VIEWS_LOGS)/corner_$*.log 2>&1 \
	  || { tail -2 $(VIEWS_LOGS)/corner_$*.log; rm -f $(VIEWS_NAME)_$*.lib $(VIEWS_NAME)_$*.spef; exit 1; }
	@grep -E "^(worst slack|Found)" $(VIEWS_LOGS)/corner_$*.log

$(VIEWS_NAME).%.sdc: $(VIEWS_OUT)/constraints/$(FLOW_DESIGN).%.sdc $(VIEWS_SPEF) flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=mode VIEWS_MODE=$* VIEWS_SDC=$< $(VIEWS_SESSION) > $(VIEWS_LOGS)/mode_$*.log 2>&1 \
	  || { tail -2 $(VIEWS_LOGS)/mode_$*.log; rm -f $@; exit 1; }
