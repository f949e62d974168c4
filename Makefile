# ============================================================================
# Makefile
# Flow, checks and CI of ersu_rx
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

# LEVEL is ersu_rx, its 1.2 GHz grade ersu_rx_1g2 or its compact derivative
# ersu_rx_compact, all of the top module DESIGN and built from the same
# sources, each into a folder of its own
DESIGN    := ersu_rx
GRADES    := ersu_rx ersu_rx_1g2
LEVELS    := $(GRADES) ersu_rx_compact
LEVEL     ?= $(DESIGN)
CONFIG    := signoff/$(LEVEL).toml
BUILD     ?= build/$(LEVEL)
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

# Each call of the flow runs its steps one after the other (-j 1): its
# steps are phony targets without order among them, so under the jobserver
# of 'make -j' a later step could start beside an earlier one, as the fill
# did beside the detailed route once a level ran alone.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  ERSU_DESIGN=$(ERSU_DESIGN) \
  WORK_HOME=$(WORK) \
  RESULTS_DIR=$(RESULTS) \
  REPORTS_DIR=$(REPORTS) \
  LOG_DIR=$(LOGS) \
  OBJECTS_DIR=$(WORK)/objects \
  NUM_CORES=$(THREADS) \
  ERSU_LEVEL=$(LEVEL) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan place detail cts grt route eco final signoff ci ci-bench ci-rtl-checks ci-flow \
  check-flow check-floorplan \
  check-floorplan-test early model-check own-checks unit-tests saturation saturation-netlist saturation-count sequence \
  final-checks \
  pictures congestion unit-paths clean FORCE

all: final

# ============================================================================
# Flow stages
# ============================================================================
# Each stage runs when the content of its inputs changes (flow/stamp)
# A speed grade adds its settings file and its constraints. The derivative
# adds its settings file and reads the constraints of ersu_rx, which its
# settings name (ERSU_CONSTRAINTS).
LEVEL_SETTINGS   := flow/config.mk $(filter-out flow/ersu_rx.mk,flow/$(LEVEL).mk)
CONSTRAINTS      := $(or $(shell sed -n 's/^export ERSU_CONSTRAINTS *= *//p' $(filter-out flow/config.mk,$(LEVEL_SETTINGS)) /dev/null),$(LEVEL))
LEVEL_SDC        := $(sort constraints/ersu_rx.sdc constraints/$(CONSTRAINTS).sdc)
SYNTH_INPUTS     := $(LEVEL_SETTINGS) flow/synth.tcl flow/abc_depth.script $(LEVEL_SDC)
FLOORPLAN_INPUTS := $(LEVEL_SETTINGS) flow/floorplan.tcl flow/pdn.tcl flow/pdn_openings.tcl flow/scan_replace.tcl
PLACE_INPUTS     := $(LEVEL_SETTINGS) flow/place_post.tcl flow/scan_stitch.tcl flow/spares.tcl
DETAIL_INPUTS    := $(LEVEL_SETTINGS)
CTS_INPUTS       := $(LEVEL_SETTINGS) flow/cts_pre.tcl flow/cts_post.tcl flow/clock_trim.tcl $(LEVEL_SDC)
ROUTE_INPUTS     := $(LEVEL_SETTINGS) flow/grt_pre.tcl
ECO_INPUTS       := $(LEVEL_SETTINGS) flow/eco.tcl
FINAL_INPUTS     := $(LEVEL_SETTINGS) flow/final_pre.tcl

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_3_place_gp.odb
detail:    $(RESULTS)/3_6_place_repair_timing.odb
cts:       $(RESULTS)/4_cts.odb
grt:       $(RESULTS)/5_1_grt.odb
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
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route
	$(ORFS) do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_pre.tcl

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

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
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/$(LEVEL).early -j $(THREADS)

CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py $(RESULTS)/2_1_floorplan.odb $(PLACED)

check-floorplan: $(PLACED)
	$(CHECK_FLOORPLAN) $(LEVEL_SETTINGS)

# The check must fail on a settings copy with a die of 1.58:1
check-floorplan-test: $(PLACED)
	mkdir -p $(WORK)/check_test
	sed 's/^export DIE_AREA .*/export DIE_AREA          = 0 0 186.431 118.019/' flow/config.mk > $(WORK)/check_test/config.mk
	if $(CHECK_FLOORPLAN) $(WORK)/check_test/config.mk; then \
	  echo "check_floorplan passed a broken settings copy"; exit 1; \
	else \
	  echo "check_floorplan failed on the broken settings copy, as it must"; \
	fi

ci-flow: check-flow early check-floorplan $(if $(filter $(DESIGN),$(LEVEL)),check-floorplan-test)

# The bench runs beside the three levels' flows on the machine's 15 cores:
# four for the bench and its mutants, three for each flow, one for the RTL
# checks with the sequence bench and one for the saturation bench
CI_BENCH_THREADS      := 4
CI_FLOW_THREADS       := 3
CI_SATURATION_THREADS := 1
CI_SEQUENCE_THREADS   := 1

ci:
	$(MAKE) -j 7 --output-sync=target ci-bench ci-rtl-checks $(addprefix ci-flow-,$(LEVELS)) saturation \
	  SATURATION_JOBS=$(CI_SATURATION_THREADS) SEQUENCE_JOBS=$(CI_SEQUENCE_THREADS)

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_BENCH_THREADS)

ci-rtl-checks: model-check own-checks unit-tests sequence

# Each level's flow goals must run in order, so the parallel jobs end here
.PHONY: $(addprefix ci-flow-,$(LEVELS))

$(addprefix ci-flow-,$(LEVELS)): ci-flow-%:
	$(MAKE) -j 1 ci-flow LEVEL=$* THREADS=$(CI_FLOW_THREADS)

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

# Unit tests of the tone path, tracking, demapper, decoder and control units,
# about two minutes on one or two threads
unit-tests:
	bash tests/units/front_run.sh 1
	sh tests/units/tracking_run.sh
	bash tests/units/control_run.sh
	python3 tests/units/demap_run.py
	sh tests/units/viterbi_run.sh

# The saturation bench presets the packet counters from inside the design,
# which the sign-off bench may not do, so it runs as an own check
SATURATION_JOBS    ?= 4
SATURATION_NETLIST ?= $(RESULTS)/6_final.v
SATURATION_SOURCE  ?=

saturation:
	python3 scripts/saturation.py --jobs $(SATURATION_JOBS)
	python3 scripts/saturation.py --jobs $(SATURATION_JOBS) --selftest

saturation-netlist:
	python3 scripts/saturation.py --jobs $(SATURATION_JOBS) --netlist $(SATURATION_NETLIST) \
	  $(if $(SATURATION_SOURCE),--source $(SATURATION_SOURCE))

# The count from zero takes about eight minutes, so CI does not run it
saturation-count:
	python3 scripts/saturation.py --jobs $(SATURATION_JOBS) --count

# Packet restarts, drains and holds at packet ends, played by a testbench of
# its own with packets that the reference model writes into the build folder.
# About a minute on one or two threads.
SEQUENCE_JOBS ?= 2

sequence:
	python3 scripts/sequence.py --jobs $(SEQUENCE_JOBS)

# ============================================================================
# Hand-off views
# ============================================================================
# make views rebuilds the views of both levels and compares their abstracts.
# make views-level rebuilds one level's views from its final database into
# $(VIEWS). The sessions run $(VIEW_JOBS) at a time, each on one thread.
VIEWS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
VIEWS          ?= $(WORK)/views
VIEW_JOBS      ?= 2
VIEW_MODES     := func shift
VIEW_CORNERS   := SS FF
VIEW_SESSIONS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_OPENROAD  := openroad -no_splash -no_init -threads 1 -exit
VIEW_STA       := sta -no_splash -no_init -threads 1 -exit
VIEW_ODB        = $(RESULTS)/6_final.odb

.PHONY: views views-level views-compare view-files $(addprefix views-,$(LEVELS))

views: $(addprefix views-,$(LEVELS))
	$(MAKE) --no-print-directory views-compare

$(addprefix views-,$(LEVELS)): views-%:
	$(MAKE) --no-print-directory views-level LEVEL=$*

# The grades must fit one slot, so their abstracts must have the same size,
# pins and pin shapes. The derivative fits a smaller slot with the same pin
# names, directions, layers and widths in the same order on each edge.
LEF_OF = build/$(1)/views/$(DESIGN).lef

views-compare:
	python3 scripts/compare_lef.py $(foreach level,$(GRADES),$(call LEF_OF,$(level)))
	python3 scripts/compare_lef.py --derivative $(call LEF_OF,$(DESIGN)) $(call LEF_OF,ersu_rx_compact)
	python3 scripts/compare_lef.py --selftest $(call LEF_OF,$(DESIGN))
	python3 scripts/compare_lef.py --selftest --derivative $(call LEF_OF,ersu_rx_compact)

# The level's constraints go with its views, beside the shared file that
# they read
LEVEL_MODE_SDC = $(foreach mode,$(VIEW_MODES),constraints/$(CONSTRAINTS)_$(mode).sdc)

views-level: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs $(VIEWS)/timing $(VIEWS)/model_sdc
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR print-TECH_LEF \
	  | sed -n 's/^\([A-Z_]*\): */VIEW_\1 := /p' > $(VIEWS)/logs/flow.mk
	cp $(RESULTS)/6_final.gds $(VIEWS)/ersu_rx.gds
	cp $(LEVEL_SDC) $(LEVEL_MODE_SDC) $(VIEWS)/
	cp $(LEVEL_MODE_SDC) $(VIEWS)/model_sdc/
	sed '/^set_driving_cell /d' constraints/ersu_rx.sdc > $(VIEWS)/model_sdc/ersu_rx.sdc
	! cmp -s constraints/ersu_rx.sdc $(VIEWS)/model_sdc/ersu_rx.sdc
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) -j $(VIEW_JOBS) view-files \
	  VIEWS=$(VIEWS) RESULTS=$(RESULTS) ERSU_ROOT=$(CURDIR) LEVEL=$(LEVEL)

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
	  ERSU_VIEW_SDC=$(VIEWS)/model_sdc/$(CONSTRAINTS)_$(call view_mode,$*).sdc \
	  ERSU_VIEW_MODE=$(call view_mode,$*) ERSU_VIEW_CORNER=$(call view_corner,$*) \
	  ERSU_VIEW_MODEL=1 ERSU_VIEW_OUT=$@ \
	  $(VIEW_OPENROAD) $(ERSU_ROOT)/flow/views_timing.tcl > $(VIEWS)/logs/model_$*.log 2>&1 \
	  $(call view_check,$(VIEWS)/logs/model_$*.log,views_timing: model of)

$(VIEWS)/timing/ersu_rx_%.rpt: $(VIEWS)/ersu_rx_SS.spef $(VIEWS)/ersu_rx_FF.spef $(VIEW_COPIES)
	@echo "views: timing summary $*"
	@ERSU_VIEW_ODB=$(VIEW_ODB) ERSU_VIEW_LIBS="$(call view_libs,$(call view_corner,$*))" \
	  ERSU_VIEW_SPEF=$(VIEWS)/ersu_rx_$(call view_corner,$*).spef \
	  ERSU_VIEW_SDC=$(VIEWS)/$(CONSTRAINTS)_$(call view_mode,$*).sdc \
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
# make signoff builds every level, two at once with SIGNOFF_THREADS threads
# each, then runs the RTL's own checks and the sequence testbench. Every step runs, and the target fails
# at the end if any of them failed. A detailed route takes about 21 GB, so
# three levels at once would not fit a 48 GB machine. The derivative starts
# beside ersu_rx, and the 1.2 GHz grade takes the first free turn. The
# thread count is pinned, so that a run repeats the last one exactly.
SIGNOFF_OUT     := build/signoff/$(LEVEL)
SIGNOFF_ORDER   := ersu_rx ersu_rx_compact ersu_rx_1g2
SIGNOFF_THREADS ?= 7

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv. The
# levels then take turns for the sign-off command, which rewrites that file.
SIGNOFF_ARGS ?=
SIGNOFF_TURN  = $(if $(filter --record,$(SIGNOFF_ARGS)),flock $(abspath build)/signoff.lock)

.PHONY: signoff-level $(addprefix signoff-,$(LEVELS)) stall-run

signoff:
	status=0; \
	$(MAKE) -j 2 $(addprefix signoff-,$(SIGNOFF_ORDER)) THREADS=$(SIGNOFF_THREADS) || status=1; \
	$(MAKE) views-compare || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) saturation || status=1; \
	$(MAKE) sequence || status=1; \
	exit $$status

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(MAKE) --no-print-directory signoff-level LEVEL=$*

signoff-level: final
	status=0; \
	$(SIGNOFF_TURN) signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) views-level || status=1; \
	exit $$status

# The two scan simulations take about six minutes each and run beside the
# database checks and the saturation bench on the final netlist
final-checks: $(RESULTS)/6_final.gds
	status=0; \
	python3 scripts/scan_shift.py --work $(WORK)/scan_shift/check $(RESULTS)/6_final.v \
	  > $(WORK)/scan_shift.log 2>&1 & shift_check=$$!; \
	python3 scripts/scan_shift.py --work $(WORK)/scan_shift/selftest --selftest $(RESULTS)/6_final.v \
	  > $(WORK)/scan_shift_selftest.log 2>&1 & shift_selftest=$$!; \
	ERSU_FUNC_SDC=constraints/$(CONSTRAINTS)_func.sdc ERSU_SETTINGS="$(LEVEL_SETTINGS)" \
	  scripts/check_final.sh $(RESULTS) $(WORK)/final_checks $(abspath $(SIGNOFF_OUT))/parasitics || status=1; \
	ERSU_FUNC_SDC=constraints/$(CONSTRAINTS)_func.sdc ERSU_SETTINGS="$(LEVEL_SETTINGS)" \
	  scripts/check_final.sh --selftest $(RESULTS) || status=1; \
	$(MAKE) --no-print-directory saturation-netlist SATURATION_NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory stall-run || status=1; \
	wait $$shift_check || status=1; \
	tail -n 20 $(WORK)/scan_shift.log; \
	wait $$shift_selftest || status=1; \
	tail -n 5 $(WORK)/scan_shift_selftest.log; \
	exit $$status

# The stall runs of the testbench on the RTL and on the level's final netlist,
# bit-exact to the unstalled runs (about 20 minutes), then the self-test
stall-run:
	python3 scripts/stall_run.py --work $(WORK)/stall_run $(RESULTS)/6_final.v
	python3 scripts/stall_run.py --work $(WORK)/stall_run --selftest

# ============================================================================
# Functional ECO
# ============================================================================
# A late functional change is made as an ECO on the released final database
# (ECO_START), so that the release's sources and flow stay as they are and
# make still rebuilds its database. ECO_NAME names the ECO. Its settings
# file eco/ECO_NAME.mk gives the patches that make applies to a copy of the
# sources (ECO_PATCHES), the regular expressions of the registers whose data
# inputs change (ECO_REGISTERS) and the reason for the cells that the patch
# removes (ECO_REASON). Its sign-off configuration is
# signoff/ersu_rx_ECO_NAME.toml.
ECO_NAME ?=

ifneq ($(filter functional-eco%,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error ECO_NAME must name the ECO, as in make functional-eco ECO_NAME=eco3)
endif
include eco/$(ECO_NAME).mk
endif

ECO_SOURCE  := build/$(ECO_NAME)
ECO_BUILD   ?= build/$(LEVEL)_$(ECO_NAME)
ECO_WORK    := $(abspath $(ECO_BUILD))
ECO_RESULTS := $(ECO_WORK)/results
ECO_STAMPS  := $(ECO_WORK)/stamps
ECO_START   ?= $(RESULTS)
ECO_CONFIG  := signoff/$(LEVEL)_$(ECO_NAME).toml
ECO_SIGNOFF := build/signoff/$(LEVEL)_$(ECO_NAME)
ECO_DESIGN   = $(abspath $(ECO_SOURCE)/design.json)

ECO_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  ERSU_DESIGN=$(ECO_DESIGN) \
  WORK_HOME=$(ECO_WORK) \
  RESULTS_DIR=$(ECO_RESULTS) \
  REPORTS_DIR=$(ECO_WORK)/reports \
  LOG_DIR=$(ECO_WORK)/logs \
  OBJECTS_DIR=$(ECO_WORK)/objects \
  NUM_CORES=$(THREADS) \
  ERSU_LEVEL=$(LEVEL) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: functional-eco functional-eco-source functional-eco-synth functional-eco-frozen functional-eco-frozen-update \
  functional-eco-signoff functional-eco-final-checks functional-eco-views functional-eco-picture

functional-eco:       $(ECO_RESULTS)/6_final.gds
functional-eco-synth: $(ECO_RESULTS)/1_2_yosys.v

functional-eco-source:
	python3 scripts/eco_apply.py $(ECO_SOURCE) $(ECO_PATCHES)

# Synthesis of the patched RTL, with the flow's own script
$(ECO_STAMPS)/synth: FORCE
	@$(MAKE) --no-print-directory functional-eco-source > /dev/null
	@flow/stamp $@ $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)) \
	  $(SYNTH_INPUTS) <(echo "$(DONT_USE)")

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/synth
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Cones of the changed registers into the released routed database, placement
# of the new cells with every other cell locked, and the route. The ECO never
# runs the flow's placement or tree again.
$(ECO_STAMPS)/patch: $(ECO_RESULTS)/1_2_yosys.v $(ECO_START)/6_final.gds FORCE
	@flow/stamp $@ $(ECO_RESULTS)/1_2_yosys.v $(ECO_START)/6_final.odb $(ECO_START)/5_route.sdc \
	  flow/config.mk flow/eco_cones.py flow/eco_patch.tcl <(echo $(ECO_REGISTERS))

$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_STAMPS)/patch
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/5_0_eco_start.odb
	cp $(ECO_START)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	mkdir -p $(ECO_WORK)/logs
	python3 flow/eco_cones.py $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/eco_cones.tcl \
	  --registers $(ECO_REGISTERS) --prefix $(ECO_NAME)_ \
	  --liberty $$($(ECO_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p') \
	  | tee $(ECO_WORK)/logs/eco_cones.log
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_0_eco_patch \
	  ECO_CONES=$(ECO_RESULTS)/eco_cones.tcl

# The timing session of make final, on extracted parasitics
$(ECO_STAMPS)/eco: $(ECO_RESULTS)/5_3_fillcell.odb FORCE
	@flow/stamp $@ $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/5_route.sdc $(ECO_INPUTS)

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/eco
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_timing ECO_STEP=timing
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair ECO_STEP=repair
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_report ECO_STEP=report

$(ECO_STAMPS)/final: $(ECO_RESULTS)/5_route.odb FORCE
	@flow/stamp $@ $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(FINAL_INPUTS)

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/final
	$(ECO_ORFS) do-finish do-gds

# The [frozen] table lists the cells that the patch removed. It is generated
# from the patch log into the ECO's folder, and the committed copy must equal
# it (make functional-eco-frozen-update renews the committed copy). The table
# names the released database by its path in the checkout.
ECO_FROZEN = python3 flow/eco_frozen.py $(ECO_WORK)/logs/5_0_eco_patch.log $(1) \
  --start $(patsubst $(CURDIR)/%,%,$(ECO_START))/6_final.odb --reason $(ECO_REASON)

functional-eco-frozen: $(ECO_RESULTS)/5_3_fillcell.odb
	$(call ECO_FROZEN,$(ECO_WORK)/$(LEVEL)_$(ECO_NAME)_frozen.toml)
	cmp $(ECO_WORK)/$(LEVEL)_$(ECO_NAME)_frozen.toml signoff/$(LEVEL)_$(ECO_NAME)_frozen.toml

functional-eco-frozen-update: $(ECO_RESULTS)/5_3_fillcell.odb
	$(call ECO_FROZEN,signoff/$(LEVEL)_$(ECO_NAME)_frozen.toml)

# Sign-off of the ECO, its own checks and its views. The shared recipes run
# with the ECO's folders, and -o keeps them from rebuilding its database
# through the release's stages.
ECO_OWN = RESULTS=$(ECO_RESULTS) WORK=$(ECO_WORK) SIGNOFF_OUT=$(ECO_SIGNOFF) -o $(ECO_RESULTS)/6_final.gds

functional-eco-signoff: functional-eco
	status=0; \
	$(MAKE) functional-eco-frozen || status=1; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) functional-eco-final-checks || status=1; \
	$(MAKE) functional-eco-views || status=1; \
	exit $$status

# The floorplan checks compare the end with the released floorplan, which the
# ECO keeps. The final checks include the saturation bench on the ECO's netlist.
functional-eco-final-checks: functional-eco
	cp $(ECO_START)/2_1_floorplan.odb $(ECO_RESULTS)/2_1_floorplan.odb
	$(MAKE) final-checks $(ECO_OWN)

functional-eco-views: functional-eco
	$(MAKE) views-level $(ECO_OWN) VIEWS=$(ECO_WORK)/views

functional-eco-picture: functional-eco
	$(PYTHON_EXE) flow/eco_picture.py $(ECO_RESULTS)/6_final.def runs/$(ECO_NAME)_cells.png $(ECO_NAME)_

# ============================================================================
# Metal-only ECO
# ============================================================================
include flow/metal_eco.mk

.PHONY: metal-eco-final-checks metal-eco-views

# The checks of the final database and the views, with the ECO's folders, as
# for the functional path
metal-eco-final-checks: metal-eco
	cp $(ECO_START)/2_1_floorplan.odb $(ECO_RESULTS)/2_1_floorplan.odb
	$(MAKE) final-checks $(ECO_OWN)

metal-eco-views: metal-eco
	$(MAKE) views-level $(ECO_OWN) VIEWS=$(ECO_WORK)/views

# The grade's pictures take its suffix, runs/routed_1g2.png for ersu_rx_1g2
LEVEL_SUFFIX = $(LEVEL:$(DESIGN)%=%)

# Worst setup and hold paths by unit of a stage's database (PATHS_STAGE,
# by default the global route), and the global route's congestion by unit,
# both judged before detailed routing. They read the databases as built and
# never start a stage.
PATHS_STAGE ?= 5_1_grt
PATHS_ODB   := $(RESULTS)/$(PATHS_STAGE).odb

unit-paths:
	test -f $(PATHS_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/unit_paths.tcl RUN_LOG_NAME_STEM=unit_paths_$(PATHS_STAGE) \
	  ERSU_PATHS_ODB=$(PATHS_ODB) ERSU_PATHS_OUT=$(REPORTS)/unit_paths_$(PATHS_STAGE).txt
	cat $(REPORTS)/unit_paths_$(PATHS_STAGE).txt

congestion:
	test -f $(RESULTS)/5_1_grt.odb
	openroad -python -no_splash -exit flow/congestion_map.py $(RESULTS)/5_1_grt.odb \
	  $(REPORTS)/congestion.txt $(REPORTS)/congestion.png

pictures: $(RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/6_final.def runs/routed$(LEVEL_SUFFIX).png
	$(PYTHON_EXE) flow/unit_picture.py $(RESULTS)/6_final.def runs/placed_units$(LEVEL_SUFFIX).png

clean:
	rm -rf $(WORK)

FORCE:
