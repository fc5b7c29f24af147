# Achillea-LIN build

NUM_CORES ?= 8
BUILD ?= build/achillea_lin
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow

export NUM_CORES
export BUILD
export FLOW_HOME
export OMP_NUM_THREADS = $(NUM_CORES)

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
RTL_FILES = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))
# The flow reads these; the view and mode SDCs are listed where they are used
CONSTRAINTS = constraints/clocks.tcl constraints/ports.tcl constraints/crossings.tcl constraints/derates.tcl constraints/flow.sdc
FLOW_COMMON = flow/common.tcl flow/plan.tcl

# The platform overwrites DONT_USE_CELLS, so the list is passed on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

ORFS_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(abspath $(BUILD))/orfs FLOW_HOME=$(FLOW_HOME) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/achillea_lin/base

# A stage runs again only when the content of its inputs changes. Its stamp holds
# the sha256 of the input files and settings from its last good run.
# $(call stage,NAME,INPUT FILES,SETTINGS,COMMAND)
define stage
	@mkdir -p $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports
	@sum=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BUILD)/stamps/$(1) ] && [ "$$(cat $(BUILD)/stamps/$(1))" = "$$sum" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/stamps/$(1); \
		echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
		start=$$(date +%s); \
		( /usr/bin/time -v sh -c '$(4)' ) > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s, peak $$(awk '/Maximum resident/ {printf "%.0f MB", $$6 / 1024}' $(BUILD)/logs/$(1).log)"; \
		echo $$sum > $(BUILD)/stamps/$(1); \
	fi
endef

.PHONY: synth floorplan pdn scan global-place place stitch cts global-route detail-route eco final gds views picture placement-map ci-flow check-floorplan check-floorplan-selftest

synth:
	$(call stage,synth,$(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/synth_report.tcl $(CONSTRAINTS),$(SYNTH_DONT_USE), \
		rm -rf $(BUILD)/orfs && \
		$(ORFS_SYNTH) $(abspath $(ORFS_RESULTS))/1_2_yosys.v && \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
		$(OPENROAD) flow/synth_report.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS),, \
		$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),, \
		$(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(BUILD)/3_pdn.odb flow/scan_replace.tcl $(FLOW_COMMON),, \
		$(OPENROAD) flow/scan_replace.tcl)

global-place: scan
	$(call stage,global_place,$(BUILD)/4_scan.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS),, \
		$(OPENROAD) flow/global_place.tcl)

place: global-place
	$(call stage,place,$(BUILD)/5_1_global_place.odb flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS),, \
		$(OPENROAD) flow/place.tcl)

stitch: place
	$(call stage,stitch,$(BUILD)/5_place.odb flow/scan_stitch.tcl flow/clock_trace.tcl $(FLOW_COMMON) $(CONSTRAINTS),, \
		$(OPENROAD) flow/scan_stitch.tcl)

cts: stitch
	$(call stage,cts,$(BUILD)/5_2_stitch.odb flow/cts.tcl flow/clock_trace.tcl $(FLOW_COMMON) $(CONSTRAINTS),, \
		$(OPENROAD) flow/cts.tcl)

global-route: cts
	$(call stage,global_route,$(BUILD)/6_1_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(CONSTRAINTS),, \
		$(OPENROAD) flow/global_route.tcl)

detail-route: global-route
	$(call stage,detail_route,$(BUILD)/6_2_global_route.odb flow/detail_route.tcl $(FLOW_COMMON),, \
		$(OPENROAD) flow/detail_route.tcl)

# The last timing misses are repaired on the routed database
eco: detail-route
	$(call stage,eco,$(BUILD)/6_3_detail_route.odb flow/eco.tcl flow/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS),, \
		EXTRACT_STAGE=6_3_detail_route $(OPENROAD) flow/extract.tcl && \
		$(OPENROAD) flow/eco.tcl && \
		EXTRACT_STAGE=6_4_eco $(OPENROAD) flow/extract.tcl)

final: eco
	$(call stage,final,$(BUILD)/6_4_eco.odb flow/final.tcl $(FLOW_COMMON),, \
		$(OPENROAD) flow/final.tcl)

# The platform's own merge streams the cells' layouts into the routed DEF. Its
# layer tables find the LEFs relative to the DEF, so the DEF goes into its results folder.
gds: final
	$(call stage,gds,$(BUILD)/6_final.def flow/config.mk,, \
		mkdir -p $(ORFS_RESULTS) $(BUILD)/orfs/logs/asap7/achillea_lin/base && cp $(BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def && \
		$(ORFS_SYNTH) do-gds && cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/6_final.gds)

# Hand-off views: LEF abstract, netlist and GDS; SPEF, and a late and an early
# Liberty model of each mode, at SS and FF; the SDC of each mode. Per corner, one
# session extracts and measures the ports' slews, then one session per mode.
# The two corners run side by side on half the threads each.
VIEW_THREADS = $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) / 2 : 1 )))
VIEW_OPENROAD = openroad -exit -no_init -threads $(VIEW_THREADS)

.PHONY: views view-compare worst-paths
views: gds
	$(call stage,views,$(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS) constraints/views.tcl constraints/func.sdc constraints/shift.sdc,, \
		for corner in SS FF; do \
			( for step in parasitics func shift; do \
				VIEW_CORNER=$$corner VIEW_STEP=$$step $(VIEW_OPENROAD) flow/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
			done ) & \
			eval pid_$$corner=$$!; \
		done; \
		status=0; wait $$pid_SS || status=1; wait $$pid_FF || status=1; \
		tail -5 $(BUILD)/logs/views_SS.log $(BUILD)/logs/views_FF.log; \
		[ $$status -eq 0 ] && cp $(BUILD)/6_final.gds $(BUILD)/views/achillea_lin.gds)

# The timing models read back as an instance in an empty top, against flat
# timing of the routed netlist, at SS and FF in both modes
view-compare: views
	VIEWS=$(BUILD)/views sh scripts/view_compare.sh

# Ten worst setup endpoints at SS and hold endpoints at FF of each path group
worst-paths: views
	for corner in SS FF; do \
		WORST_ODB=$(BUILD)/6_final.odb WORST_SPEF=$(BUILD)/views/achillea_lin_$$corner.spef WORST_CORNER=$$corner \
			WORST_OUT=$(BUILD)/reports/worst_paths_$$corner.txt $(OPENROAD) scripts/worst_paths.tcl || exit 1; \
	done

# Layout pictures: the placement map by unit, and the routed layout from the GDS
placement-map:
	PICTURE_STAGE=5_place PICTURE_BOXES=$(BUILD)/reports/placement_boxes.txt $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd boxes=$(BUILD)/reports/placement_boxes.txt -rd out=doc/placement_map.png

picture: gds
	klayout -zz -r flow/gds_picture.py -rd gds=$(BUILD)/6_final.gds -rd out=doc/layout.png

# CI: through legal placement; the constraint, macro and supply checks read the
# globally placed database, the keep-out checks the legalized one
ci-flow: stitch
	$(OPENROAD) flow/ci_check.tcl > $(BUILD)/logs/ci_check.log 2>&1 || { tail -40 $(BUILD)/logs/ci_check.log; exit 1; }
	@tail -1 $(BUILD)/reports/ci_check.txt

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-selftest: stitch
	sh tests/cases/check_floorplan_selftest.sh

# Full sign-off from a clean checkout: the flow to GDS, the sign-off command in
# both modes, and the project's own checks on the routed block
.PHONY: signoff own-checks
SIGNOFF_OUT = build/signoff/achillea_lin

# Every check runs; the target fails on SIGNOFF FAIL or ERROR, and on an own
# check that fails without a row in signoff/pending
SIGNOFF_RECORD ?= --record

# The own checks read the views' SPEF, so they run beside the sign-off command.
SIGNOFF_LOG = build/signoff/achillea_lin.log

signoff: gds views
	@mkdir -p build/signoff
	@echo "signoff: running beside the own checks, log in $(SIGNOFF_LOG)"
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	trap 'kill $$run 2>/dev/null' INT TERM; \
	$(MAKE) own-checks || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

own-checks:
	ODB=$(BUILD)/6_final.odb SPEF_SS=$(BUILD)/views/achillea_lin_SS.spef \
		SPEF_FF=$(BUILD)/views/achillea_lin_FF.spef VIEWS=$(BUILD)/views sh scripts/own_checks.sh

# Each of the project's own checks must fail on its bad input
.PHONY: selftests
selftests: stitch cts views
	sh scripts/four_state_reset.sh --selftest
	ODB=$(BUILD)/5_2_stitch.odb sh scripts/scan_shift.sh --selftest
	ODB=$(BUILD)/6_1_cts.odb sh scripts/clock_report.sh --selftest
	ODB=$(BUILD)/5_2_stitch.odb sh tests/cases/design_stats_selftest.sh
	sh tests/cases/check_floorplan_selftest.sh
	sh tb/phase/run.sh clocks --selftest
	sh tb/phase/run.sh phase-selftest
	ODB=build/achillea_lin/missing.odb sh scripts/own_checks.sh > /dev/null 2>&1; test $$? -eq 1
	VIEWS=$(BUILD)/views sh scripts/view_compare.sh --selftest

# Continuous integration: the function checks beside the flow through placement,
# then the early sign-off on the placed database and the floorplan targets
SIGNOFF_CONFIG = signoff/achillea_lin.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_LOG = $(BUILD)/logs/ci_function.log

# The function checks read only the sources, so they run in the background beside
# the flow, those of release 1.1 on the patched copy too. Every result is
# collected before the placed database is checked.
.PHONY: ci model-check check-reset
CI_ECO_FUNCTION_LOG = $(BUILD)/logs/ci_eco_function.log
ci: model-check check-reset eco-source
	@mkdir -p $(BUILD)/logs
	@echo "function checks: running beside the flow, logs in $(CI_FUNCTION_LOG) and $(CI_ECO_FUNCTION_LOG)"
	@signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_function > $(CI_FUNCTION_LOG) 2>&1 & checks=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_eco_function > $(CI_ECO_FUNCTION_LOG) 2>&1 & eco_checks=$$!; \
	trap 'kill $$checks $$eco_checks 2>/dev/null' INT TERM; \
	$(MAKE) ci-flow && flow=0 || flow=1; \
	wait $$checks && function=0 || function=1; \
	wait $$eco_checks && eco_function=0 || eco_function=1; \
	if [ $$function -eq 0 ]; then cat $(CI_FUNCTION_LOG); else tail -40 $(CI_FUNCTION_LOG); echo "function checks: FAIL"; fi; \
	if [ $$eco_function -eq 0 ]; then cat $(CI_ECO_FUNCTION_LOG); else tail -40 $(CI_ECO_FUNCTION_LOG); echo "release 1.1 function checks: FAIL"; fi; \
	[ $$flow -eq 0 ] || echo "flow through placement: FAIL"; \
	[ $$function -eq 0 ] && [ $$eco_function -eq 0 ] && [ $$flow -eq 0 ]
	@ODB=$(BUILD)/5_2_stitch.odb sh scripts/scan_shift.sh --selftest > $(BUILD)/logs/ci_scan_shift.log 2>&1 & shift=$$!; \
	trap 'kill $$shift 2>/dev/null' INT TERM; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_2_stitch.odb --out build/signoff/ci_early || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD)/5_2_stitch.odb || status=1; \
	$(MAKE) check-floorplan-selftest || status=1; \
	ODB=$(BUILD)/5_2_stitch.odb sh tests/cases/design_stats_selftest.sh || status=1; \
	wait $$shift || { status=1; echo "scan shift selftest: FAIL"; }; \
	cat $(BUILD)/logs/ci_scan_shift.log; \
	exit $$status

model-check:
	python3 model/achillea_lin_model.py

check-reset:
	sh scripts/four_state_reset.sh --selftest

# Testbench runs beside the sign-off bench, by tb/phase/run.sh. The sign-off
# bench may not reach inside the design, so the register-file clock check
# binds its probe into the RTL in a bench of its own.
.PHONY: register-clocks register-clocks-selftest phase-sim phase-sim-selftest
PHASE_OFFSETS ?= build/own_checks/clock_report/offsets.txt
PHASE_ROUTED ?= if-present

register-clocks:
	sh tb/phase/run.sh clocks

register-clocks-selftest:
	sh tb/phase/run.sh clocks --selftest

# Offsets 0, then SS and FF from the clock report's band section when it has
# written them. PHASE_ROUTED=yes fails without them.
phase-sim:
	sh tb/phase/run.sh phase
	@if [ -f $(PHASE_OFFSETS) ] || [ "$(PHASE_ROUTED)" = yes ]; then \
		sh tb/phase/run.sh phase-routed $(PHASE_OFFSETS); \
	else \
		echo "phase-sim: $(PHASE_OFFSETS) not found, so the routed offsets were not simulated"; \
	fi

phase-sim-selftest:
	sh tb/phase/run.sh phase-selftest

# Release 1.1: an ECO on release 1.0's final database. The patches in eco/ are
# applied to a copy of the RTL and bench; the frozen sources stay as they are.
ECO_BUILD ?= build/achillea_lin_eco
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco-source
eco-source:
	@rm -rf $(ECO_BUILD)/source
	@mkdir -p $(ECO_BUILD)/source
	@cp -r rtl tb $(ECO_BUILD)/source/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_BUILD)/source -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@echo "eco-source: $(ECO_PATCHES) applied in $(ECO_BUILD)/source"

# $(call eco_stage,NAME,INPUT FILES,SETTINGS,COMMAND), as stage in the ECO's folder
define eco_stage
	@mkdir -p $(ECO_BUILD)/stamps $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@sum=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO_BUILD)/stamps/$(1) ] && [ "$$(cat $(ECO_BUILD)/stamps/$(1))" = "$$sum" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(ECO_BUILD)/stamps/$(1); \
		echo "$(1): running, log in $(ECO_BUILD)/logs/$(1).log"; \
		start=$$(date +%s); \
		( /usr/bin/time -v sh -c '$(4)' ) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s, peak $$(awk '/Maximum resident/ {printf "%.0f MB", $$6 / 1024}' $(ECO_BUILD)/logs/$(1).log)"; \
		echo $$sum > $(ECO_BUILD)/stamps/$(1); \
	fi
endef

# The patched RTL, synthesized with 1.0's settings
ECO_ORFS_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath eco/design.json) \
	WORK_HOME=$(abspath $(ECO_BUILD))/orfs FLOW_HOME=$(FLOW_HOME) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ECO_ORFS_RESULTS = $(ECO_BUILD)/orfs/results/asap7/achillea_lin/base
ECO_RTL_FILES = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" eco/design.json)

.PHONY: eco-synth
eco-synth: eco-source
	$(call eco_stage,synth,eco/design.json $(ECO_RTL_FILES) flow/config.mk flow/synth_report.tcl $(CONSTRAINTS),$(SYNTH_DONT_USE), \
		rm -rf $(ECO_BUILD)/orfs && \
		$(ECO_ORFS_SYNTH) $(abspath $(ECO_ORFS_RESULTS))/1_2_yosys.v && \
		cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_BUILD)/1_synth.v && \
		BUILD=$(ECO_BUILD) $(OPENROAD) flow/synth_report.tcl)

# The functional patch: the changed registers' cones from the new netlist
ECO_LIBERTY = $(foreach flavour,L R SL,$(foreach group,AO_$(flavour)VT_SS_nldm_211120 INVBUF_$(flavour)VT_SS_nldm_220122 OA_$(flavour)VT_SS_nldm_211120 SIMPLE_$(flavour)VT_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: eco-cones eco-place eco-repair eco-route eco-final eco-gds eco-views
eco-cones: eco-synth final
	$(call eco_stage,cones,$(BUILD)/6_final.v $(ECO_BUILD)/1_synth.v eco/cones.py,, \
		python3 eco/cones.py --old $(BUILD)/6_final.v --new $(ECO_BUILD)/1_synth.v --liberty $(ECO_LIBERTY) \
			--inserted "scan_out*" --patch $(ECO_BUILD)/patch.tcl --report $(ECO_BUILD)/reports/cones.json)

# Placement of the patch on a copy of 1.0's final database, then repair of
# the changed nets
eco-place: eco-cones
	$(call eco_stage,place,$(BUILD)/6_final.odb $(BUILD)/reports/scan_chains.order $(ECO_BUILD)/patch.tcl eco/eco.tcl eco/common.tcl eco/regfile_ties.tcl flow/clock_trace.tcl $(FLOW_COMMON) $(CONSTRAINTS),, \
		BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD) $(OPENROAD) eco/eco.tcl)

eco-repair: eco-place
	$(call eco_stage,repair,$(ECO_BUILD)/7_0_eco_placed.odb eco/eco_repair.tcl eco/common.tcl $(FLOW_COMMON) $(CONSTRAINTS),, \
		BUILD=$(ECO_BUILD) $(OPENROAD) eco/eco_repair.tcl)

# Global and detailed routing of the nets without wires, in the ECO's own
# database, where every other net keeps its 1.0 wires; then extraction
eco-route: eco-repair
	$(call eco_stage,route,$(ECO_BUILD)/7_1_eco_repaired.odb eco/eco_route.tcl eco/route_nets.txt $(FLOW_COMMON),, \
		rm -f $(ECO_BUILD)/reports/eco_access_pins.txt; \
		for try in 1 2 3; do \
			BUILD=$(ECO_BUILD) $(OPENROAD) eco/eco_route.tcl > $(ECO_BUILD)/logs/route_try$$try.log 2>&1; result=$$?; \
			tail -40 $(ECO_BUILD)/logs/route_try$$try.log; \
			[ $$result -ne 0 ] && grep -q "DRT-1231" $(ECO_BUILD)/logs/route_try$$try.log || break; \
			sed -n "s/^.ERROR DRT-1231. Pin \(.*\) does not have access point.*/\1/p" $(ECO_BUILD)/logs/route_try$$try.log >> $(ECO_BUILD)/reports/eco_access_pins.txt; \
		done; [ $$result -eq 0 ] && \
		BUILD=$(ECO_BUILD) EXTRACT_STAGE=6_4_eco $(OPENROAD) flow/extract.tcl)

# Fill, GDS and views with 1.0's own scripts, on the ECO's folder
eco-final: eco-route
	$(call eco_stage,final,$(ECO_BUILD)/6_4_eco.odb flow/final.tcl $(FLOW_COMMON),, \
		BUILD=$(ECO_BUILD) $(OPENROAD) flow/final.tcl)

eco-gds: eco-final
	$(call eco_stage,gds,$(ECO_BUILD)/6_final.def flow/config.mk,, \
		mkdir -p $(ECO_ORFS_RESULTS) $(ECO_BUILD)/orfs/logs/asap7/achillea_lin/base && cp $(ECO_BUILD)/6_final.def $(ECO_ORFS_RESULTS)/6_final.def && \
		$(ECO_ORFS_SYNTH) do-gds && cp $(ECO_ORFS_RESULTS)/6_final.gds $(ECO_BUILD)/6_final.gds)

eco-views: eco-gds
	$(call eco_stage,views,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS) constraints/views.tcl constraints/func.sdc constraints/shift.sdc,, \
		for corner in SS FF; do \
			( for step in parasitics func shift; do \
				BUILD=$(ECO_BUILD) VIEW_CORNER=$$corner VIEW_STEP=$$step $(VIEW_OPENROAD) flow/views.tcl > $(ECO_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
			done ) & \
			eval pid_$$corner=$$!; \
		done; \
		status=0; wait $$pid_SS || status=1; wait $$pid_FF || status=1; \
		tail -5 $(ECO_BUILD)/logs/views_SS.log $(ECO_BUILD)/logs/views_FF.log; \
		[ $$status -eq 0 ] && cp $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/views/achillea_lin.gds)

# Sign-off of release 1.1: the ECO configuration and the own checks on the ECO
# database, with the patched RTL where a check simulates RTL
.PHONY: signoff-eco own-checks-eco
ECO_SIGNOFF_CONFIG = signoff/achillea_lin_eco.toml
ECO_SIGNOFF_OUT = build/signoff/achillea_lin_eco
ECO_SIGNOFF_LOG = build/signoff/achillea_lin_eco.log

signoff-eco: eco-views
	@mkdir -p build/signoff
	@echo "signoff-eco: running beside the own checks, log in $(ECO_SIGNOFF_LOG)"
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RECORD) > $(ECO_SIGNOFF_LOG) 2>&1 & run=$$!; \
	trap 'kill $$run 2>/dev/null' INT TERM; \
	$(MAKE) own-checks-eco || status=1; \
	wait $$run || status=1; \
	cat $(ECO_SIGNOFF_LOG); \
	exit $$status

# The ECO's own checks, each on a bad input: a patch with one gate dropped, a
# register-file slew limit of 10 ps and a missing SPEF, a max delay raised past
# the limit
.PHONY: eco-selftests
# The cones case repeats the good run's patterns and whole copies, so that only
# the dropped gate can fail it.
eco-selftests: eco-cones views
	set -f; python3 eco/cones.py --old $(BUILD)/6_final.v --new $(ECO_BUILD)/1_synth.v --liberty $(ECO_LIBERTY) \
		--inserted "scan_out*" --patch $(ECO_BUILD)/selftest_patch.tcl --report $(ECO_BUILD)/reports/selftest_cones.json \
		$$(python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
			print(' '.join(['--patterns', str(report['patterns'])] + (['--copy'] + report['copied_whole'] if report['copied_whole'] else [])))" \
			$(ECO_BUILD)/reports/cones.json) \
		--selftest 0 > $(ECO_BUILD)/logs/cones_selftest.log 2>&1; test $$? -eq 1
	grep -q "patched netlist differs" $(ECO_BUILD)/logs/cones_selftest.log
	ODB=$(BUILD)/6_final.odb SPEF_SS=$(BUILD)/views/achillea_lin_SS.spef SPEF_FF=$(BUILD)/views/achillea_lin_FF.spef \
		sh scripts/regfile_slew.sh --selftest
	python3 scripts/max_delay.py signoff/achillea_lin.limits.toml $(BUILD)/views/achillea_lin_func.sdc --selftest

own-checks-eco:
	RELEASE=1.1 DESIGN_JSON=eco/design.json OWN_CHECKS_OUT=build/own_checks_eco \
		FOUR_STATE_OUT=build/own_checks_eco_four_state BENCH_RUN_OUT=build/own_checks_eco_bench \
		ODB=$(ECO_BUILD)/6_final.odb SPEF_SS=$(ECO_BUILD)/views/achillea_lin_SS.spef \
		SPEF_FF=$(ECO_BUILD)/views/achillea_lin_FF.spef VIEWS=$(ECO_BUILD)/views sh scripts/own_checks.sh

# Layout picture of release 1.1, with the ECO's new cells marked
ECO_MARKS = ^(eco11_|u_packet\.u_registers\.(select_)?count_q)
eco-picture: eco-gds
	klayout -zz -r flow/gds_picture.py -rd gds=$(ECO_BUILD)/6_final.gds -rd out=doc/layout_1_1.png \
		-rd marks='$(ECO_MARKS)' -rd mark_title="1.1 ECO cells"
