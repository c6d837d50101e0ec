# HAND-OFF
# The views that need a session or a script of their own are made in
# handoff_work and checked there. The target then copies every view into a
# fresh handoff folder and lists it in the manifest.
HANDOFF = $(FCSA_BUILD)/handoff
HANDOFF_WORK = $(FCSA_BUILD)/handoff_work
HANDOFF_CORNERS = slow fast typical
HANDOFF_LEVELS = fcsa_port fcsa_top
HANDOFF_MODES = func shift
HANDOFF_CHECK = python3 checks/handoff/views.py
PIN_ORDERS = python3 flow/scripts/pin_orders.py

LEVEL_DIR_fcsa_port = $(PORT)
LEVEL_DIR_fcsa_top = $(TOP)
HANDOFF_NETLIST_fcsa_port = $(PORT_NETLIST)
HANDOFF_NETLIST_fcsa_top = $(TOP_NETLIST)
HANDOFF_SPEF_fcsa_port = $(PORT_SPEF_slow)
HANDOFF_SPEF_fcsa_top = $(TOP_SPEF_slow)

# Each level is timed alone, the top with the port's Liberty view of the
# corner, as sign-off times it.
# $(call handoff_libs,LEVEL,CORNER)
handoff_libs = $(TIMING_LIBS_$(2)) $(if $(filter fcsa_top,$(1)),$(PORT)/abstract/fcsa_port_$(2).lib)

# Clocks whose registers' mean arrival the budgets of a file count from.
# $(call reference_clocks,LEVEL,MODE)
reference_clocks = $(shell sed -n 's/.*\[at_mean_arrival \([A-Za-z0-9_]*\)\].*/\1/p' constraints/$(1).$(2).sdc)

# CONSTRAINTS
# Each mode's sign-off file is read at SS and FF to find the registers that
# its budgets count from, then written alone with those registers named, and
# the result read again at SS on the same netlist.
# $(call sdc_session,DIR,LEVEL,SDC,CORNER,REFERENCE CLOCKS)
define sdc_session
rm -rf $(1) && mkdir -p $(1)
TIMING_TOP='$(2)' TIMING_NETLISTS='$(abspath $(HANDOFF_NETLIST_$(2)))' TIMING_SPEF='$(abspath $(HANDOFF_SPEF_$(2)))' \
TIMING_LIBS='$(call handoff_libs,$(2),$(4))' TIMING_SDC='$(abspath $(3))' TIMING_CORNER='$(4)' \
TIMING_REFERENCE_CLOCKS='$(5)' TIMING_OUT='$(abspath $(1))' FCSA_ROOT='$(FCSA_ROOT)' \
  timeout $(TIMING_TIMEOUT) $(TIMER) $(FCSA_ROOT)/checks/timing/constraints.tcl > $(1)/session.log 2>&1; \
code=$$?; [ $$code -eq 0 ] || echo "ERROR constraints: the timer ended with exit code $$code" >> $(1)/session.log
endef

# $(call handoff_sdc_rules,LEVEL,MODE)
define handoff_sdc_rules
$(foreach corner,slow fast,
$(HANDOFF_WORK)/sdc/$(1).$(2).$(corner)/complete: constraints/$(1).$(2).sdc checks/timing/constraints.tcl \
  $(wildcard $(HANDOFF_NETLIST_$(1)) $(HANDOFF_SPEF_$(1)) $(call handoff_libs,$(1),$(corner)))
	@$$(call sdc_session,$(HANDOFF_WORK)/sdc/$(1).$(2).$(corner),$(1),constraints/$(1).$(2).sdc,$(corner),$(call reference_clocks,$(1),$(2)))
)

$(HANDOFF_WORK)/$(1).$(2).sdc: $(HANDOFF_WORK)/sdc/$(1).$(2).slow/complete $(HANDOFF_WORK)/sdc/$(1).$(2).fast/complete \
  flow/scripts/handoff_sdc.py
	python3 flow/scripts/handoff_sdc.py constraints/$(1).$(2).sdc --level $(1) --out $$@ \
	  --sessions $(HANDOFF_WORK)/sdc/$(1).$(2).slow $(HANDOFF_WORK)/sdc/$(1).$(2).fast

$(HANDOFF_WORK)/sdc/$(1).$(2).check/complete: $(HANDOFF_WORK)/$(1).$(2).sdc checks/timing/constraints.tcl
	@$$(call sdc_session,$(HANDOFF_WORK)/sdc/$(1).$(2).check,$(1),$(HANDOFF_WORK)/$(1).$(2).sdc,slow,)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

HANDOFF_SDC = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level).$(mode)))

# A file fails on any message while it is read, on an error, and on an
# unconstrained endpoint that the sign-off file does not leave.
.PHONY: check-handoff-sdc
check-handoff-sdc: $(foreach name,$(HANDOFF_SDC),$(HANDOFF_WORK)/sdc/$(name).check/complete)
	@status=0; for name in $(HANDOFF_SDC); do \
	  $(HANDOFF_CHECK) sdc $(HANDOFF_WORK)/$$name.sdc --session $(HANDOFF_WORK)/sdc/$$name.check \
	    --reference $(HANDOFF_WORK)/sdc/$$name.slow --report $(HANDOFF_WORK)/sdc/$$name.rpt || status=1; \
	done; exit $$status

# PORT VIEWS AND MERGED GDS
# The layouts that the views come from; the ECO names its own.
HANDOFF_LAYOUTS ?= final-top abstract-port abstract-top

.PHONY: check-handoff-views
check-handoff-views: $(HANDOFF_LAYOUTS)
	@mkdir -p $(HANDOFF_WORK)
	@$(HANDOFF_CHECK) liberty --cell fcsa_port $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(PORT)/abstract/fcsa_port_$(corner).lib) \
	  --latency $(HANDOFF_WORK)/fcsa_port.latency.txt --report $(HANDOFF_WORK)/liberty_port.rpt
	@$(HANDOFF_CHECK) liberty --cell fcsa_top $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(TOP)/abstract/fcsa_top_$(corner).lib) \
	  --latency $(HANDOFF_WORK)/fcsa_top.latency.txt --report $(HANDOFF_WORK)/liberty_top.rpt
	@$(HANDOFF_CHECK) lef $(PORT)/abstract/fcsa_port.lef --cell fcsa_port --layers M1 M2 M3 M4 M5 \
	  --report $(HANDOFF_WORK)/lef_port.rpt
	@$(HANDOFF_CHECK) gds $(TOP)/final/fcsa_top.gds --block $(PORT)/final/fcsa_port.gds --cell fcsa_port \
	  --instances $(words $(PORT_INSTANCES)) --report $(HANDOFF_WORK)/gds_top.rpt

# CROSSING REPORT
# From the flat func sessions at SS and FF of the timing checks.
$(HANDOFF_WORK)/fcsa_top.crossings.rpt: $(addsuffix /complete,$(FLAT_FUNC_SESSIONS)) checks/timing/crossing_report.py
	@mkdir -p $(HANDOFF_WORK)
	python3 checks/timing/crossing_report.py $(FLAT_FUNC_SESSIONS) --blocks $(PORT_INSTANCES) \
	  --report $@ --tsv $(HANDOFF_WORK)/fcsa_top.crossings.tsv

# PIN ORDERS
# $(call pin_order_rule,LEVEL)
define pin_order_rule
$(HANDOFF_WORK)/$(1).pins.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1).$(mode).sdc) flow/scripts/pin_orders.py \
  $(wildcard $(LEVEL_DIR_$(1))/final/$(1).def $(LEVEL_DIR_$(1))/scan/chains.txt)
	$(PIN_ORDERS) --def $(LEVEL_DIR_$(1))/final/$(1).def --chains $(LEVEL_DIR_$(1))/scan/chains.txt \
	  --constraints $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_WORK)/$(1).$(mode).sdc) --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call pin_order_rule,$(level))))

# GATHERING
# $(call handoff_level,LEVEL,DIR)
define handoff_level
mkdir -p $(HANDOFF)/$(1)
cp $(2)/final/$(1).gds $(2)/final/$(1).v $(2)/abstract/$(1).lef \
  $(HANDOFF_CORNERS:%=$(2)/abstract/$(1)_%.lib) $(HANDOFF)/$(1)/
cp $(HANDOFF_SPEF_$(1)) $(HANDOFF)/$(1)/$(1).spef
cp $(HANDOFF_MODES:%=$(HANDOFF_WORK)/$(1).%.sdc) $(HANDOFF_WORK)/$(1).pins.txt \
  $(HANDOFF_WORK)/$(1).latency.txt $(HANDOFF)/$(1)/
endef

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS), \
  $(foreach suffix,.gds .v .lef .spef .pins.txt .latency.txt $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=.%.sdc), \
    $(level)/$(level)$(suffix))) \
  fcsa_top/fcsa_top.crossings.rpt fcsa_top/fcsa_top.crossings.tsv checks.txt

.PHONY: handoff
handoff: $(HANDOFF_LAYOUTS) check-handoff-views check-handoff-sdc \
  $(HANDOFF_WORK)/fcsa_top.crossings.rpt $(HANDOFF_LEVELS:%=$(HANDOFF_WORK)/%.pins.txt)
	rm -rf $(HANDOFF)
	$(call handoff_level,fcsa_top,$(TOP))
	$(call handoff_level,fcsa_port,$(PORT))
	cp $(HANDOFF_WORK)/fcsa_top.crossings.rpt $(HANDOFF_WORK)/fcsa_top.crossings.tsv $(HANDOFF)/fcsa_top/
	@for report in liberty_port liberty_top lef_port gds_top $(HANDOFF_SDC:%=sdc/%); do \
	  head -1 $(HANDOFF_WORK)/$$report.rpt; \
	done > $(HANDOFF)/checks.txt
	@cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD) && status=$$(git status --porcelain) && \
	if [ -n "$$status" ]; then commit=$$commit-dirty; fi && \
	cd $(HANDOFF) && sums=$$(sha256sum $(HANDOFF_FILES)) && \
	printf '%s\n' "$$sums" | while read -r sum file; do \
	  printf '%s  %s  %s\n' $$sum $$commit $$file; \
	done > MANIFEST
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in MANIFEST"

# CASES
# The failing cases of the hand-off checks run on small inputs of their own,
# with the kit's Liberty and the timer, and need no layout.
.PHONY: test-handoff-checks
test-handoff-checks:
	@WORK=$(abspath $(HANDOFF_WORK))/cases TIMER='$(TIMER)' TIMING_LIBS='$(TIMING_LIBS_slow)' \
	  tests/cases/handoff/run.sh
