# TOP: ABSTRACT
# Each corner's view is written in a session of its own, as for the port.
.PHONY: abstract-top do-abstract-top
abstract-top: final-top abstract-port
	@$(STAGE) abstract-top $(TOP)/stamps/abstract "$(NUM_CORES) $(TOOL_VERSIONS)" $(TOP)/stamps/final \
	  $(PORT)/stamps/abstract $(TOP_SDC) flow/scripts/top_abstract.tcl flow/handoff.mk $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory do-abstract-top

do-abstract-top:
	mkdir -p $(TOP)/abstract
	$(call orfs_run,fcsa_top,flow/scripts/top_abstract.tcl,abstract_slow,\
	  CORNERS=slow FCSA_ABSTRACT_DIR=$(TOP)/abstract)
	$(call orfs_run,fcsa_top,flow/scripts/top_abstract.tcl,abstract_fast,\
	  CORNERS=fast FCSA_ABSTRACT_DIR=$(TOP)/abstract)
	$(call orfs_run,fcsa_top,flow/scripts/top_abstract.tcl,abstract_typical,\
	  CORNERS=typical FCSA_ABSTRACT_DIR=$(TOP)/abstract)

# HAND-OFF
HANDOFF = $(FCSA_BUILD)/handoff
HANDOFF_CORNERS = slow fast typical
# The crossing report comes from the timing checks, which handoff does not
# run, so it is checked for before anything is gathered.
CROSSING_REPORT ?= $(FCSA_BUILD)/timing/crossings.rpt
PIN_ORDERS = python3 flow/scripts/pin_orders.py

# $(call handoff_level,LEVEL,DIR)
define handoff_level
mkdir -p $(HANDOFF)/$(1)
cp $(2)/final/$(1).gds $(2)/final/$(1).v $(2)/abstract/$(1).lef \
  $(HANDOFF_CORNERS:%=$(2)/abstract/$(1)_%.lib) $(HANDOFF)/$(1)/
cp $(2)/orfs/results/asap7/$(1)/base/6_final.spef $(HANDOFF)/$(1)/$(1).spef
$(PIN_ORDERS) --def $(2)/final/$(1).def --chains $(2)/scan/chains.txt --out $(HANDOFF)/$(1)/$(1).pins.txt
endef

HANDOFF_FILES = $(foreach level,fcsa_top fcsa_port, \
  $(foreach suffix,.gds .v .lef .spef .pins.txt $(HANDOFF_CORNERS:%=_%.lib),$(level)/$(level)$(suffix))) \
  fcsa_top/fcsa_top.func.sdc fcsa_top/fcsa_top.shift.sdc fcsa_top/fcsa_top.crossings.rpt

.PHONY: handoff
handoff: final-top abstract-port abstract-top
	@test -s $(CROSSING_REPORT) || { echo "handoff: no crossing report at $(CROSSING_REPORT)" >&2; exit 1; }
	rm -rf $(HANDOFF)
	$(call handoff_level,fcsa_top,$(TOP))
	$(call handoff_level,fcsa_port,$(PORT))
	cp constraints/fcsa_top.func.sdc constraints/fcsa_top.shift.sdc $(HANDOFF)/fcsa_top/
	cp $(CROSSING_REPORT) $(HANDOFF)/fcsa_top/fcsa_top.crossings.rpt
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
