# ECO 1
# The release's rules build its databases in $(PORT) and $(TOP), unchanged.
# The ECO starts from their routed databases and writes every result below
# $(ECO): the patched sources, their synthesis, the changed layouts, views
# and merged GDS.
ECO = $(FCSA_BUILD)/eco
ECO_SOURCE = $(ECO)/source
ECO_PORT = $(ECO)/fcsa_port
ECO_TOP = $(ECO)/fcsa_top
ECO_BENCH_PATCH = eco/eco1-bench.patch
ECO_RTL_PATCH = eco/eco1-rtl.patch
ECO_PATCHES = $(ECO_BENCH_PATCH) $(ECO_RTL_PATCH)
RESULTS_fcsa_port = orfs/results/asap7/fcsa_port/base
RESULTS_fcsa_top = orfs/results/asap7/fcsa_top/base

# The stock flow on the ECO's copy of a level. FCSA_BUILD names the ECO's
# folder, so the top reads the changed port's views and GDS.
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FCSA_ROOT)/flow/$(1)/config.mk WORK_HOME=$(ECO)/$(1)/orfs FCSA_BUILD=$(ECO) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FCSA_DONT_USE)' $(ORFS_TOOLS) $(3) $(2)
eco_orfs_run = $(call eco_orfs,$(1),run,RUN_SCRIPT=$(FCSA_ROOT)/$(2) RUN_LOG_NAME_STEM=$(3) $(4))

# The release's rules, run on the patched sources in the ECO's folder.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) RTL_COMMON_DIR=$(ECO_SOURCE)/rtl/common \
  RTL_PORT_DIR=$(ECO_SOURCE)/rtl/port RTL_TOP_DIR=$(ECO_SOURCE)/rtl/top

# SOURCES
.PHONY: eco-source eco-synth
eco-source:
	@$(STAGE) eco-source $(ECO)/stamps/source "$(ECO_SOURCE)" rtl tb design.json designs/fcsa_port.json \
	  $(ECO_PATCHES) eco/source.sh -- sh eco/source.sh $(ECO_SOURCE) $(ECO_PATCHES)

eco-synth: eco-source
	$(ECO_MAKE) synth-port synth-top

# REASON
# The new bench cases, one at a time, on a bench built with the release's
# RTL. Each must end there as listed: the held beat of 25 cycles is within
# the release's stated limit and passes, every other case fails.
ECO_REASON = $(ECO)/reason
ECO_BEYOND = beyond_ols beyond_nos beyond_disable beyond_credit1 beyond_credit15 beyond_rst_link
ECO_REASON_CASES = $(ECO_BEYOND:%=linkreset:%:held+in+OFFLINE) \
  txcredit:held25_ack:pass txcredit:held25_accept:pass \
  $(foreach hold,60 140,$(foreach answer,ack accept,txcredit:held$(hold)_$(answer):not+on+the+link)) \
  txcredit:login_below_kept:sent+beyond+the+port txcredit:login_below_sent:sent+beyond+the+port

.PHONY: eco-reason
eco-reason:
	sh eco/source.sh $(ECO_REASON)/source $(ECO_BENCH_PATCH)
	rm -rf $(ECO_REASON)/tb && mkdir -p $(ECO_REASON)/tb
	@# The cases run for seconds, so the bench is built without optimization:
	@# a minute to build instead of ten.
	cd $(ECO_REASON)/source && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(NUM_CORES) -CFLAGS -O0 --top-module fcsa_tb -Mdir $(ECO_REASON)/tb/obj -o fcsa_tb \
	  -F tb/files.f > $(ECO_REASON)/verilate.log 2>&1 || { tail -20 $(ECO_REASON)/verilate.log; exit 1; }
	python3 eco/reason.py --binary $(ECO_REASON)/tb/obj/fcsa_tb --logs $(ECO_REASON)/logs --jobs 7 $(ECO_REASON_CASES)

# PORT: NETLIST CHANGE, PLACEMENT AND ROUTING
# The change names the registers whose input cones the ECO replaces, and
# eco/patch.py writes the edits from the patched netlist.
ECO_PORT_INPUTS = $(PORT)/stamps/final $(ECO_PORT)/stamps/synth eco/layout.tcl eco/patch.py eco/chains.py \
  eco/fcsa_port.change flow/fcsa_port/config.mk $(FLOW_COMMON)

.PHONY: eco-port do-eco-port
eco-port: final-port eco-synth
	@$(STAGE) eco-port $(ECO_PORT)/stamps/final "$(NUM_CORES) $(TOOL_VERSIONS)" $(ECO_PORT_INPUTS) \
	  -- $(MAKE) --no-print-directory do-eco-port

do-eco-port:
	rm -rf $(ECO_PORT)/orfs $(ECO_PORT)/final $(ECO_PORT)/reports $(ECO_PORT)/scan
	mkdir -p $(ECO_PORT)/$(RESULTS_fcsa_port) $(ECO_PORT)/final
	cp -r $(PORT)/reports $(ECO_PORT)/reports
	cp $(PORT)/$(RESULTS_fcsa_port)/6_final.odb $(ECO_PORT)/$(RESULTS_fcsa_port)/eco_start.odb
	cp $(PORT)/$(RESULTS_fcsa_port)/5_route.sdc $(ECO_PORT)/$(RESULTS_fcsa_port)/5_route.sdc
	python3 eco/patch.py --release $(PORT)/synth/synth.v --patched $(ECO_PORT)/synth/synth.v \
	  --routed $(PORT)/final/fcsa_port.v --change eco/fcsa_port.change --out $(ECO_PORT)/reports/edits.tcl
	$(call eco_orfs_run,fcsa_port,eco/layout.tcl,5_eco,\
	  FCSA_ECO_EDITS=$(ECO_PORT)/reports/edits.tcl FCSA_ECO_REPORT=$(ECO_PORT)/reports)
	$(call eco_orfs,fcsa_port,do-finish do-gds)
	cp $(ECO_PORT)/$(RESULTS_fcsa_port)/6_final.def $(ECO_PORT)/final/fcsa_port.def
	cp $(ECO_PORT)/$(RESULTS_fcsa_port)/6_final.v $(ECO_PORT)/final/fcsa_port.v
	cp $(ECO_PORT)/$(RESULTS_fcsa_port)/6_final.gds $(ECO_PORT)/final/fcsa_port.gds
	python3 eco/chains.py --release $(PORT)/scan --inserted $(ECO_PORT)/reports/eco_chain.txt --out $(ECO_PORT)/scan
	$(call eco_orfs_run,fcsa_port,flow/scripts/place_report.tcl,6_summary,\
	  FCSA_ODB=6_final.odb FCSA_SDC=6_final.sdc FCSA_STEM=final FCSA_PARASITICS=extracted \
	  FCSA_REPORT_DIR=$(ECO_PORT)/reports)

# PORT: VIEWS
# One corner a session, as for the release.
.PHONY: eco-abstract-port do-eco-abstract-port
eco-abstract-port: eco-port
	@$(STAGE) eco-abstract-port $(ECO_PORT)/stamps/abstract "$(NUM_CORES) $(TOOL_VERSIONS)" \
	  $(ECO_PORT)/stamps/final $(PORT_SDC_FILES) flow/scripts/port_abstract.tcl flow/scripts/clock_latency.tcl \
	  $(FLOW_COMMON) -- $(MAKE) --no-print-directory do-eco-abstract-port

do-eco-abstract-port:
	rm -rf $(ECO_PORT)/abstract && mkdir -p $(ECO_PORT)/abstract
	$(foreach corner,slow fast typical,$(call eco_orfs_run,fcsa_port,flow/scripts/port_abstract.tcl,abstract_$(corner),\
	  CORNERS=$(corner) FCSA_ABSTRACT_DIR=$(ECO_PORT)/abstract) &&) true

# TOP: NETLIST CHANGE, PLACEMENT AND ROUTING
# The top's routed database of the release, changed by its own script and
# timed with the changed port's views. Its GDS is merged with the changed
# port's.
ECO_TOP_INPUTS = $(TOP)/stamps/final $(ECO_PORT)/stamps/abstract $(ECO_TOP)/stamps/synth eco/layout.tcl eco/chains.py \
  eco/patch.py eco/fcsa_top.change flow/fcsa_top/config.mk flow/scripts/top_final_report.tcl $(FLOW_COMMON)

.PHONY: eco-top do-eco-top
eco-top: final-top eco-abstract-port
	@$(STAGE) eco-top $(ECO_TOP)/stamps/final "$(NUM_CORES) $(TOOL_VERSIONS)" $(ECO_TOP_INPUTS) \
	  -- $(MAKE) --no-print-directory do-eco-top

do-eco-top:
	rm -rf $(ECO_TOP)/orfs $(ECO_TOP)/final $(ECO_TOP)/reports $(ECO_TOP)/scan
	mkdir -p $(ECO_TOP)/$(RESULTS_fcsa_top) $(ECO_TOP)/final
	cp -r $(TOP)/reports $(ECO_TOP)/reports
	cp $(TOP)/$(RESULTS_fcsa_top)/6_final.odb $(ECO_TOP)/$(RESULTS_fcsa_top)/eco_start.odb
	cp $(TOP)/$(RESULTS_fcsa_top)/5_route.sdc $(ECO_TOP)/$(RESULTS_fcsa_top)/5_route.sdc
	python3 eco/patch.py --release $(TOP)/synth/synth.v --patched $(ECO_TOP)/synth/synth.v \
	  --routed $(TOP)/final/fcsa_top.v --change eco/fcsa_top.change --out $(ECO_TOP)/reports/edits.tcl
	$(call eco_orfs_run,fcsa_top,eco/layout.tcl,5_eco,\
	  FCSA_ECO_EDITS=$(ECO_TOP)/reports/edits.tcl FCSA_ECO_REPORT=$(ECO_TOP)/reports)
	$(call eco_orfs,fcsa_top,do-finish do-gds)
	cp $(ECO_TOP)/$(RESULTS_fcsa_top)/6_final.def $(ECO_TOP)/final/fcsa_top.def
	cp $(ECO_TOP)/$(RESULTS_fcsa_top)/6_final.v $(ECO_TOP)/final/fcsa_top.v
	cp $(ECO_TOP)/$(RESULTS_fcsa_top)/6_final.gds $(ECO_TOP)/final/fcsa_top.gds
	python3 eco/chains.py --release $(TOP)/scan --inserted $(ECO_TOP)/reports/eco_chain.txt --out $(ECO_TOP)/scan
	$(call eco_orfs_run,fcsa_top,flow/scripts/place_report.tcl,6_summary,\
	  FCSA_ODB=6_final.odb FCSA_SDC=6_final.sdc FCSA_STEM=final FCSA_PARASITICS=extracted \
	  FCSA_REPORT_DIR=$(ECO_TOP)/reports)

# TOP: VIEWS
.PHONY: eco-abstract-top do-eco-abstract-top
eco-abstract-top: eco-top
	@$(STAGE) eco-abstract-top $(ECO_TOP)/stamps/abstract "$(NUM_CORES) $(TOOL_VERSIONS)" $(ECO_TOP)/stamps/final \
	  $(ECO_PORT)/stamps/abstract $(TOP_SDC) flow/scripts/top_abstract.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory do-eco-abstract-top

do-eco-abstract-top:
	rm -rf $(ECO_TOP)/abstract && mkdir -p $(ECO_TOP)/abstract
	$(foreach corner,slow fast typical,$(call eco_orfs_run,fcsa_top,flow/scripts/top_abstract.tcl,abstract_$(corner),\
	  CORNERS=$(corner) FCSA_ABSTRACT_DIR=$(ECO_TOP)/abstract) &&) true

# SIGN-OFF AND OWN CHECKS
# The own checks run the release's rules on the ECO's results.
ECO_CHECK_VARS = PORT=$(ECO_PORT) TOP=$(ECO_TOP) TIMING_DIR=$(ECO)/timing \
  RTL_COMMON_DIR=$(ECO_SOURCE)/rtl/common RTL_PORT_DIR=$(ECO_SOURCE)/rtl/port RTL_TOP_DIR=$(ECO_SOURCE)/rtl/top \
  IR_PORT_REPORT=$(FCSA_BUILD)/signoff/fcsa_port-eco1/report.json \
  IR_TOP_REPORT=$(FCSA_BUILD)/signoff/fcsa_top-eco1/report.json

.PHONY: signoff-eco signoff-port-eco signoff-top-eco own-checks-eco
signoff-port-eco: eco-port
	signoff run signoff/fcsa_port_eco1.toml $(SIGNOFF_ARGS)

signoff-top-eco: eco-top signoff-port-eco
	python3 flow/scripts/bump_sites.py $(ECO_TOP)/final/fcsa_top.def --pitch $(BUMP_PITCH) \
	  --pad $(BUMP_PAD) --step 4 --update signoff/fcsa_top_eco1.toml
	signoff run signoff/fcsa_top_eco1.toml $(SIGNOFF_ARGS)

# The floorplan check holds the changed layouts to the release's floorplans.
.PHONY: check-floorplan-eco
check-floorplan-eco:
	$(call floorplan_check,port,$(PORT),$(PORT_LEFS),final)
	$(call floorplan_check,top,$(TOP),$(TOP_LEFS),place)

own-checks-eco: eco-top
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-floorplan-eco scan-shift-port scan-shift-top \
	  xprop-top xprop-top-netlist check-timing ir-split

# HAND-OFF
.PHONY: handoff-eco
handoff-eco: eco-top eco-abstract-port eco-abstract-top
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) HANDOFF=$(ECO)/handoff HANDOFF_WORK=$(ECO)/handoff_work \
	  HANDOFF_LAYOUTS= handoff

signoff-eco: signoff-port-eco signoff-top-eco own-checks-eco

# make signoff signs off release 1.1 and then ECO 1 on its databases.
signoff: signoff-eco

# PICTURES
# The changed layouts, with the cells that the ECO added marked in magenta.
ECO_PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit eco/image.tcl

.PHONY: eco-images
eco-images: eco-top
	FCSA_DEF=$(ECO_PORT)/final/fcsa_port.def FCSA_IMAGE=$(ECO)/fcsa_port_eco1.png FCSA_RESOLUTION=0.1 \
	  FCSA_LEFS='$(PORT_LEFS)' $(ECO_PICTURE)
	$(PYTHON_EXE) eco/mark.py --release $(PORT)/final/fcsa_port.def --changed $(ECO_PORT)/final/fcsa_port.def \
	  --image $(ECO)/fcsa_port_eco1.png --resolution 0.1
	FCSA_DEF=$(ECO_TOP)/final/fcsa_top.def FCSA_IMAGE=$(ECO)/fcsa_top_eco1.png FCSA_RESOLUTION=0.4 \
	  FCSA_LEFS='$(subst $(PORT)/abstract,$(ECO_PORT)/abstract,$(TOP_LEFS))' $(ECO_PICTURE)
	$(PYTHON_EXE) eco/mark.py --release $(TOP)/final/fcsa_top.def --changed $(ECO_TOP)/final/fcsa_top.def \
	  --image $(ECO)/fcsa_top_eco1.png --resolution 0.4
