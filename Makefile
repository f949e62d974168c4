# ============================================================================
# Makefile
# Flow, checks and CI of ersu_rx
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN    := ersu_rx
CONFIG    := signoff/$(DESIGN).toml
BUILD     ?= build/$(DESIGN)
WORK      := $(abspath $(BUILD))
RESULTS   := $(WORK)/results
REPORTS   := $(WORK)/reports
LOGS      := $(WORK)/logs
STAMPS    := $(WORK)/stamps
THREADS   ?= 6
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

ERSU_DESIGN ?= $(CURDIR)/design.json
RTL := $(or $(VERILOG_FILES),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ERSU_DESIGN)))

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin and would otherwise take every flop.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  ERSU_DESIGN=$(ERSU_DESIGN) \
  WORK_HOME=$(WORK) \
  RESULTS_DIR=$(RESULTS) \
  REPORTS_DIR=$(REPORTS) \
  LOG_DIR=$(LOGS) \
  OBJECTS_DIR=$(WORK)/objects \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan place detail cts route eco final signoff ci ci-bench ci-rtl-checks ci-flow-pinned ci-flow \
  check-flow check-floorplan \
  check-floorplan-test early model-check own-checks final-checks pictures clean FORCE

all: final

# ============================================================================
# Flow stages
# ============================================================================
# Each stage runs when the content of its inputs changes (flow/stamp)
SYNTH_INPUTS     := flow/config.mk flow/synth.tcl constraints/ersu_rx.sdc
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/pdn.tcl flow/pdn_openings.tcl flow/scan_replace.tcl
PLACE_INPUTS     := flow/config.mk flow/scan_stitch.tcl
DETAIL_INPUTS    := flow/config.mk
CTS_INPUTS       := flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_trim.tcl constraints/ersu_rx.sdc
ROUTE_INPUTS     := flow/config.mk flow/grt_pre.tcl
ECO_INPUTS       := flow/config.mk flow/eco.tcl
FINAL_INPUTS     := flow/config.mk flow/final_pre.tcl

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_3_place_gp.odb
detail:    $(RESULTS)/3_6_place_repair_timing.odb
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_3_fillcell.odb
eco:       $(RESULTS)/5_route.odb
final:     $(RESULTS)/6_final.gds

$(STAMPS)/synth: $(RTL) $(SYNTH_INPUTS) FORCE
	@flow/stamp $@ $(RTL) $(SYNTH_INPUTS) <(echo "$(DONT_USE)")

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS) FORCE
	@flow/stamp $@ $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(FLOORPLAN_INPUTS)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-floorplan

# CI places with fewer passes (flow/config.mk), so its setting is an input too
$(STAMPS)/place: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS) FORCE
	@flow/stamp $@ $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS) <(echo "CI=$(CI)")

# The floorplan places every pin, so the two pin steps of ORFS reduce to copies
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_1_place_gp_skip_io.odb
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(STAMPS)/detail: $(RESULTS)/3_3_place_gp.odb $(DETAIL_INPUTS) FORCE
	@flow/stamp $@ $(RESULTS)/3_3_place_gp.odb $(DETAIL_INPUTS)

$(RESULTS)/3_6_place_repair_timing.odb: $(STAMPS)/detail
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing

# The tree starts from the repaired placement
$(STAMPS)/cts: $(RESULTS)/3_6_place_repair_timing.odb $(CTS_INPUTS) FORCE
	@flow/stamp $@ $(RESULTS)/3_6_place_repair_timing.odb $(CTS_INPUTS)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(STAMPS)/route: $(RESULTS)/4_cts.odb $(ROUTE_INPUTS) FORCE
	@flow/stamp $@ $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROUTE_INPUTS)

# The layer adjustments are given to the routing stage alone, because the
# placer reads the global routing settings too. The stage stops at the filled
# database and the flow's SDC, and the ECO stage writes 5_route.odb.
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_pre.tcl

# Timing repair on extracted parasitics, in three sessions because the
# session that routes must not extract. Without a miss the timing session
# copies the database unchanged and the other two return at once.
$(STAMPS)/eco: $(RESULTS)/5_3_fillcell.odb $(ECO_INPUTS) FORCE
	@flow/stamp $@ $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc $(ECO_INPUTS)

$(RESULTS)/5_route.odb: $(STAMPS)/eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_timing ECO_STEP=timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair ECO_STEP=repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_report ECO_STEP=report

$(STAMPS)/final: $(RESULTS)/5_route.odb $(FINAL_INPUTS) FORCE
	@flow/stamp $@ $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FINAL_INPUTS)

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish do-gds

# ============================================================================
# Checks
# ============================================================================
PLACED := $(RESULTS)/3_3_place_gp.odb

# Unconstrained endpoints, constraints that match nothing, macros and supplies
check-flow: $(PLACED)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow ERSU_CHECK_ODB=$(PLACED)

early: $(PLACED)
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/$(DESIGN).early -j $(THREADS)

CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py $(RESULTS)/2_1_floorplan.odb $(PLACED)

check-floorplan: $(PLACED)
	$(CHECK_FLOORPLAN) flow/config.mk

# The check must fail on a settings copy with a die of 1.58:1
check-floorplan-test: $(PLACED)
	mkdir -p $(WORK)/check_test
	sed 's/^export DIE_AREA .*/export DIE_AREA          = 0 0 186.431 118.019/' flow/config.mk > $(WORK)/check_test/config.mk
	if $(CHECK_FLOORPLAN) $(WORK)/check_test/config.mk; then \
	  echo "check_floorplan passed a broken settings copy"; exit 1; \
	else \
	  echo "check_floorplan failed on the broken settings copy, as it must"; \
	fi

ci-flow: check-flow early check-floorplan check-floorplan-test

# The bench runs beside the flow on the machine's 15 cores: seven for the
# bench and its mutants, six for the flow, one for the RTL checks and one for
# ECO 1
CI_BENCH_THREADS := 7
CI_FLOW_THREADS  := 6
CI_ECO1_THREADS  := 1

ci:
	$(MAKE) -j 4 --output-sync=target ci-bench ci-rtl-checks ci-flow-pinned ci-eco1

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_BENCH_THREADS)

ci-rtl-checks: model-check own-checks

# The flow's goals must run in order, so the parallel jobs end here
ci-flow-pinned:
	$(MAKE) -j 1 ci-flow THREADS=$(CI_FLOW_THREADS)

# ============================================================================
# Reference model and the project's own RTL checks
# ============================================================================
model-check:
	cd model && ./check.sh

own-checks:
	python3 scripts/fourstate_sim.py
	python3 scripts/fourstate_sim.py --selftest
	python3 scripts/pilot_latency.py
	python3 scripts/pilot_latency.py --selftest

# ============================================================================
# Hand-off views
# ============================================================================
# make views rebuilds every view from the final database into $(VIEWS). The
# sessions run $(VIEW_JOBS) at a time, each on one thread.
VIEWS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
VIEWS          ?= $(WORK)/views
VIEW_JOBS      ?= 2
VIEW_MODES     := func shift
VIEW_CORNERS   := SS FF
VIEW_SESSIONS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_OPENROAD  := openroad -no_splash -no_init -threads 1 -exit
VIEW_STA       := sta -no_splash -no_init -threads 1 -exit
VIEW_ODB        = $(RESULTS)/6_final.odb

.PHONY: views view-files

views: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs $(VIEWS)/timing $(VIEWS)/model_sdc
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR print-TECH_LEF \
	  | sed -n 's/^\([A-Z_]*\): */VIEW_\1 := /p' > $(VIEWS)/logs/flow.mk
	cp $(RESULTS)/6_final.gds $(VIEWS)/ersu_rx.gds
	cp constraints/ersu_rx.sdc constraints/ersu_rx_func.sdc constraints/ersu_rx_shift.sdc $(VIEWS)/
	cp constraints/ersu_rx_func.sdc constraints/ersu_rx_shift.sdc $(VIEWS)/model_sdc/
	sed '/^set_driving_cell /d' constraints/ersu_rx.sdc > $(VIEWS)/model_sdc/ersu_rx.sdc
	! cmp -s constraints/ersu_rx.sdc $(VIEWS)/model_sdc/ersu_rx.sdc
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) -j $(VIEW_JOBS) view-files \
	  VIEWS=$(VIEWS) RESULTS=$(RESULTS) ERSU_ROOT=$(CURDIR)

# ============================================================================
# Sessions
# ============================================================================
-include $(VIEWS)/logs/flow.mk

# The clock arc of every clock gate carries a when condition on the enable
# and the test enable, which the timer takes as a case condition. Under the
# shift mode's case analysis it cuts the arc and leaves flops without a clock,
# so the sessions read copies of the sequential libraries without it.
view_seq    = $(foreach lib,$(VIEW_SLOW_LIB_FILES) $(VIEW_FAST_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib)))
view_copy   = $(foreach lib,$(1),$(if $(filter $(lib),$(view_seq)),$(VIEWS)/liberty/$(notdir $(lib)),$(lib)))
view_libs   = $(call view_copy,$(if $(filter SS,$(1)),$(VIEW_SLOW_LIB_FILES),$(VIEW_FAST_LIB_FILES)))
VIEW_COPIES = $(call view_copy,$(view_seq))
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# view_check LOG,LINE: a session passes on exit code 0 with its closing line
# in the log, so that one cut short is no pass
view_check  = || { tail -n 5 $(1); exit 1; }; grep -q "$(2)" $(1) || { tail -n 5 $(1); exit 1; }

view-files: $(VIEWS)/readback.txt $(VIEWS)/ersu_rx_ports.txt

$(VIEWS)/liberty/%.lib:
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' \
	  $(filter %/$*.lib,$(view_seq)) > $@
	! cmp -s $(filter %/$*.lib,$(view_seq)) $@

$(VIEWS)/ersu_rx.lef $(VIEWS)/ersu_rx.v $(VIEWS)/ersu_rx_physical.v &: $(VIEW_ODB)
	@echo "views: abstract and netlists"
	@ERSU_VIEW_ODB=$(VIEW_ODB) ERSU_VIEW_DIR=$(VIEWS) \
	  $(VIEW_OPENROAD) $(ERSU_ROOT)/flow/views_layout.tcl > $(VIEWS)/logs/layout.log 2>&1 \
	  $(call view_check,$(VIEWS)/logs/layout.log,views_layout: .* left out)

# ASAP7 has one set of extraction rules, so the slow and the fast corner
# share one extraction
$(VIEWS)/ersu_rx_SS.spef: $(VIEW_ODB)
	@echo "views: extraction"
	@ERSU_VIEW_ODB=$(VIEW_ODB) ERSU_VIEW_LIBS="$(VIEW_SLOW_LIB_FILES)" ERSU_VIEW_SPEF=$@ \
	  PLATFORM_DIR=$(VIEW_PLATFORM_DIR) \
	  $(VIEW_OPENROAD) $(ERSU_ROOT)/flow/views_extract.tcl > $(VIEWS)/logs/extract.log 2>&1 \
	  $(call view_check,$(VIEWS)/logs/extract.log,views_extract: .* written)

$(VIEWS)/ersu_rx_FF.spef: $(VIEWS)/ersu_rx_SS.spef
	cp $< $@

# Models are timed without the ports' driving cell, which would otherwise
# enter every arc through the clock port
$(VIEWS)/ersu_rx_%.lib: $(VIEWS)/ersu_rx_SS.spef $(VIEWS)/ersu_rx_FF.spef $(VIEW_COPIES)
	@echo "views: Liberty model $*"
	@ERSU_VIEW_ODB=$(VIEW_ODB) ERSU_VIEW_LIBS="$(call view_libs,$(call view_corner,$*))" \
	  ERSU_VIEW_SPEF=$(VIEWS)/ersu_rx_$(call view_corner,$*).spef \
	  ERSU_VIEW_SDC=$(VIEWS)/model_sdc/ersu_rx_$(call view_mode,$*).sdc \
	  ERSU_VIEW_MODE=$(call view_mode,$*) ERSU_VIEW_CORNER=$(call view_corner,$*) \
	  ERSU_VIEW_MODEL=1 ERSU_VIEW_OUT=$@ \
	  $(VIEW_OPENROAD) $(ERSU_ROOT)/flow/views_timing.tcl > $(VIEWS)/logs/model_$*.log 2>&1 \
	  $(call view_check,$(VIEWS)/logs/model_$*.log,views_timing: model of)

$(VIEWS)/timing/ersu_rx_%.rpt: $(VIEWS)/ersu_rx_SS.spef $(VIEWS)/ersu_rx_FF.spef $(VIEW_COPIES)
	@echo "views: timing summary $*"
	@ERSU_VIEW_ODB=$(VIEW_ODB) ERSU_VIEW_LIBS="$(call view_libs,$(call view_corner,$*))" \
	  ERSU_VIEW_SPEF=$(VIEWS)/ersu_rx_$(call view_corner,$*).spef \
	  ERSU_VIEW_SDC=$(VIEWS)/ersu_rx_$(call view_mode,$*).sdc \
	  ERSU_VIEW_MODE=$(call view_mode,$*) ERSU_VIEW_CORNER=$(call view_corner,$*) \
	  ERSU_VIEW_OUT=$@ \
	  $(VIEW_OPENROAD) $(ERSU_ROOT)/flow/views_timing.tcl > $(VIEWS)/logs/timing_$*.log 2>&1 \
	  $(call view_check,$(VIEWS)/logs/timing_$*.log,views_timing: summary of)

# ============================================================================
# Read-back
# ============================================================================
$(VIEWS)/logs/readback.log: $(VIEWS)/ersu_rx.lef $(foreach session,$(VIEW_SESSIONS),$(VIEWS)/ersu_rx_$(session).lib)
	@echo "views: abstract and Liberty read back"
	@ERSU_VIEW_DIR=$(VIEWS) ERSU_VIEW_TECH_LEF=$(VIEW_TECH_LEF) \
	  $(VIEW_OPENROAD) $(ERSU_ROOT)/flow/views_readback.tcl > $@.part 2>&1 \
	  $(call view_check,$@.part,views_readback: PASS)
	mv $@.part $@

$(VIEWS)/logs/netlist_%.log: $(VIEWS)/ersu_rx.v $(VIEWS)/ersu_rx_%.spef $(VIEW_COPIES)
	@echo "views: netlist and $* parasitics read back"
	@ERSU_VIEW_LIBS="$(call view_libs,$*)" ERSU_VIEW_NETLIST=$(VIEWS)/ersu_rx.v \
	  ERSU_VIEW_SPEF=$(VIEWS)/ersu_rx_$*.spef \
	  $(VIEW_STA) $(ERSU_ROOT)/flow/views_netlist.tcl > $@.part 2>&1 \
	  $(call view_check,$@.part,views_netlist: PASS)
	mv $@.part $@

$(VIEWS)/readback.txt: $(VIEWS)/logs/readback.log $(VIEWS)/logs/netlist_SS.log $(VIEWS)/logs/netlist_FF.log
	grep -h "^views_" $^ > $@

# ============================================================================
# Port table
# ============================================================================
$(VIEWS)/ersu_rx_ports.txt: $(foreach session,$(VIEW_SESSIONS),$(VIEWS)/ersu_rx_$(session).lib $(VIEWS)/timing/ersu_rx_$(session).rpt)
	tclsh $(ERSU_ROOT)/flow/views_table.tcl $(VIEWS) > $@.part
	mv $@.part $@

# ============================================================================
# Sign-off
# ============================================================================
# Every step runs, and the target fails at the end if any of them failed
SIGNOFF_OUT := build/signoff/$(DESIGN)

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: final
	status=0; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks final-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# The two scan simulations take about six minutes each and run beside the
# database checks
final-checks: $(RESULTS)/6_final.gds
	status=0; \
	python3 scripts/scan_shift.py $(RESULTS)/6_final.v > $(WORK)/scan_shift.log 2>&1 & shift_check=$$!; \
	python3 scripts/scan_shift.py --selftest $(RESULTS)/6_final.v > $(WORK)/scan_shift_selftest.log 2>&1 & shift_selftest=$$!; \
	scripts/check_final.sh $(RESULTS) $(WORK)/final_checks $(abspath $(SIGNOFF_OUT))/parasitics || status=1; \
	scripts/check_final.sh --selftest $(RESULTS) || status=1; \
	wait $$shift_check || status=1; \
	tail -n 20 $(WORK)/scan_shift.log; \
	wait $$shift_selftest || status=1; \
	tail -n 5 $(WORK)/scan_shift_selftest.log; \
	exit $$status

# ============================================================================
# ECO 1 sources
# ============================================================================
# ECO 1 makes the packet counters saturate. Its RTL, model and bench changes
# are patches applied to a copy, so that the sources of release 1.0 stay as
# they are and make still rebuilds the 1.0 database.
ECO1_SOURCE  := build/eco1
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_bench.patch
ECO1_CONFIG  := signoff/ersu_rx_eco1.toml
ECO1_THREADS ?= 4
ECO1_NETLIST ?= build/ersu_rx_eco1/results/6_final.v

.PHONY: eco1-source eco1-model-check eco1-saturation eco1-saturation-netlist eco1-saturation-count ci-eco1

eco1-source:
	python3 scripts/eco_apply.py $(ECO1_SOURCE) $(ECO1_PATCHES)

eco1-model-check: eco1-source
	$(ECO1_SOURCE)/model/check.sh

# The saturation bench presets the counters from inside the design, which the
# sign-off bench may not do, so it runs here and not in signoff
eco1-saturation: eco1-source
	python3 scripts/eco_saturation.py --source $(ECO1_SOURCE) --jobs $(ECO1_THREADS)
	python3 scripts/eco_saturation.py --source $(ECO1_SOURCE) --jobs $(ECO1_THREADS) --selftest

eco1-saturation-netlist: eco1-source
	python3 scripts/eco_saturation.py --source $(ECO1_SOURCE) --jobs $(ECO1_THREADS) --netlist $(ECO1_NETLIST)

# The count from zero takes minutes, so CI does not run it
eco1-saturation-count: eco1-source
	python3 scripts/eco_saturation.py --source $(ECO1_SOURCE) --jobs $(ECO1_THREADS) --count

# CI's part of ECO 1, one step at a time on its own threads
ci-eco1:
	$(MAKE) --no-print-directory eco1-model-check
	$(MAKE) --no-print-directory eco1-saturation ECO1_THREADS=$(CI_ECO1_THREADS)
	signoff run $(ECO1_CONFIG) --only design,bench --out build/signoff/ersu_rx_eco1.bench -j $(CI_ECO1_THREADS)

# ============================================================================
# ECO 1 layout
# ============================================================================
# The ECO starts from release 1.0's final database as make final builds it
# (ECO1_START) and never runs the flow's placement or tree again. Its stages
# write their own folder and stamps.
ECO1_BUILD     ?= build/ersu_rx_eco1
ECO1_WORK      := $(abspath $(ECO1_BUILD))
ECO1_RESULTS   := $(ECO1_WORK)/results
ECO1_STAMPS    := $(ECO1_WORK)/stamps
ECO1_START     ?= $(RESULTS)
ECO1_SIGNOFF   := build/signoff/ersu_rx_eco1
ECO1_REGISTERS := 'status\[(6\d|[7-9]\d|1[01]\d|12[0-3])\]\$$_SDFF_PP0_'
ECO1_DESIGN     = $(abspath $(ECO1_SOURCE)/design.json)

ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  ERSU_DESIGN=$(ECO1_DESIGN) \
  WORK_HOME=$(ECO1_WORK) \
  RESULTS_DIR=$(ECO1_RESULTS) \
  REPORTS_DIR=$(ECO1_WORK)/reports \
  LOG_DIR=$(ECO1_WORK)/logs \
  OBJECTS_DIR=$(ECO1_WORK)/objects \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco1 eco1-synth eco1-signoff eco1-views eco1-final-checks eco1-picture

eco1:       $(ECO1_RESULTS)/6_final.gds
eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

# Synthesis of the patched RTL, with the flow's own script
$(ECO1_STAMPS)/synth: FORCE
	@$(MAKE) --no-print-directory eco1-source > /dev/null
	@flow/stamp $@ $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN)) \
	  $(SYNTH_INPUTS) <(echo "$(DONT_USE)")

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_STAMPS)/synth
	$(ECO1_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Cones of the changed registers into 1.0's routed database, placement of the
# new cells with every other cell locked, and the route
$(ECO1_STAMPS)/patch: $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_START)/6_final.gds FORCE
	@flow/stamp $@ $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_START)/6_final.odb $(ECO1_START)/5_route.sdc \
	  flow/config.mk flow/eco_cones.py flow/eco_patch.tcl <(echo $(ECO1_REGISTERS))

$(ECO1_RESULTS)/5_3_fillcell.odb: $(ECO1_STAMPS)/patch
	cp $(ECO1_START)/6_final.odb $(ECO1_RESULTS)/5_0_eco_start.odb
	cp $(ECO1_START)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	mkdir -p $(ECO1_WORK)/logs
	python3 flow/eco_cones.py $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/eco_cones.tcl \
	  --registers $(ECO1_REGISTERS) \
	  --liberty $$($(ECO1_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p') \
	  | tee $(ECO1_WORK)/logs/eco_cones.log
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_0_eco_patch \
	  ECO_CONES=$(ECO1_RESULTS)/eco_cones.tcl

# The timing session of make final, on extracted parasitics
$(ECO1_STAMPS)/eco: $(ECO1_RESULTS)/5_3_fillcell.odb FORCE
	@flow/stamp $@ $(ECO1_RESULTS)/5_3_fillcell.odb $(ECO1_RESULTS)/5_route.sdc $(ECO_INPUTS)

$(ECO1_RESULTS)/5_route.odb: $(ECO1_STAMPS)/eco
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_timing ECO_STEP=timing
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair ECO_STEP=repair
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_report ECO_STEP=report

$(ECO1_STAMPS)/final: $(ECO1_RESULTS)/5_route.odb FORCE
	@flow/stamp $@ $(ECO1_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_route.sdc $(FINAL_INPUTS)

$(ECO1_RESULTS)/6_final.gds: $(ECO1_STAMPS)/final
	$(ECO1_ORFS) do-finish do-gds

# The [frozen] table lists the cells that the patch removed. It is generated
# from the patch log into the ECO's folder, and the committed copy must equal
# it (make eco1-frozen-update renews the committed copy).
ECO1_FROZEN = python3 flow/eco_frozen.py $(ECO1_WORK)/logs/5_0_eco_patch.log $(1) \
  --start build/ersu_rx/results/6_final.odb

.PHONY: eco1-frozen eco1-frozen-update

eco1-frozen: $(ECO1_RESULTS)/5_3_fillcell.odb
	$(call ECO1_FROZEN,$(ECO1_WORK)/ersu_rx_eco1_frozen.toml)
	cmp $(ECO1_WORK)/ersu_rx_eco1_frozen.toml signoff/ersu_rx_eco1_frozen.toml

eco1-frozen-update: $(ECO1_RESULTS)/5_3_fillcell.odb
	$(call ECO1_FROZEN,signoff/ersu_rx_eco1_frozen.toml)

# Sign-off of the ECO, its own checks and its views. The shared recipes run
# with the ECO's folders, and -o keeps them from rebuilding its database
# through the 1.0 stages.
ECO1_OWN = RESULTS=$(ECO1_RESULTS) WORK=$(ECO1_WORK) SIGNOFF_OUT=$(ECO1_SIGNOFF) -o $(ECO1_RESULTS)/6_final.gds

eco1-signoff: eco1
	status=0; \
	$(MAKE) eco1-frozen || status=1; \
	signoff run $(ECO1_CONFIG) --out $(ECO1_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco1-final-checks || status=1; \
	$(MAKE) eco1-views || status=1; \
	exit $$status

# The floorplan checks compare the end with 1.0's floorplan, which the ECO keeps
eco1-final-checks: eco1
	cp $(ECO1_START)/2_1_floorplan.odb $(ECO1_RESULTS)/2_1_floorplan.odb
	status=0; \
	$(MAKE) final-checks $(ECO1_OWN) || status=1; \
	$(MAKE) eco1-saturation || status=1; \
	$(MAKE) eco1-saturation-netlist ECO1_NETLIST=$(ECO1_RESULTS)/6_final.v || status=1; \
	exit $$status

eco1-views: eco1
	$(MAKE) views $(ECO1_OWN) VIEWS=$(ECO1_WORK)/views

eco1-picture: eco1
	$(PYTHON_EXE) flow/eco_picture.py $(ECO1_RESULTS)/6_final.def runs/eco1_cells.png eco1_

pictures: $(RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/6_final.def runs/routed.png
	$(PYTHON_EXE) flow/unit_picture.py $(RESULTS)/6_final.def runs/placed_units.png

clean:
	rm -rf $(WORK)

FORCE:
