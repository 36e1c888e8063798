# msc physical flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

FLOW_DIR := $(abspath flow)
export FLOW_DIR BUILD_DIR FLOW_HOME

ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit
COMMON_TCL = flow/setup.tcl flow/reports.tcl
FLOW_SDC_FILES = $(FLOW_SDC) $(wildcard constraints/msc_func.sdc)

STAGES_PLACE = floorplan pdn scan global_place detail_place
STAGES_ROUTE = spares cts route eco_fix final
STAGES = $(STAGES_PLACE) $(STAGES_ROUTE)

.PHONY: all synth place gds $(STAGES) summary clean FORCE
all: gds

synth: $(BUILD_DIR)/synth/msc.v
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD_DIR)/$(stage)/msc.odb $(BUILD_DIR)/reports/$(stage)/$(stage).png))
place: $(STAGES_PLACE) $(BUILD_DIR)/reports/detail_place/checks.done
gds: final $(BUILD_DIR)/final/msc.gds

# Run-time views
$(SRAM_LIB): $(SRAM_LIB_SOURCE)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(CLOCKS_SDC):
	mkdir -p $(@D)
	printf '%s\n' 'create_clock -name clk -period 12.0 [get_ports clk]' \
	  'create_clock -name hclk -period 20.0 [get_ports hclk]' \
	  'set_clock_groups -asynchronous -group clk -group hclk' > $@

# Stage inputs
# A stage hashes its files, its own settings and the stamp of the stage
# before it, so a change reruns that stage and everything after it.
SETTINGS_synth = DESIGN_NAME SLOW_LIB_FILES SYNTH_% ABC_% ADDER_MAP_FILE
SETTINGS_floorplan = CORNERS SLOW_LIB_FILES FAST_LIB_FILES OCV_DERATE SRAM_DERATE MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER CORE_% MACRO_% SRAM_TOP_% TAP_% PIN_LAYER_%
SETTINGS_pdn = PDN_%
SETTINGS_scan =
SETTINGS_global_place = PLACE_% GPL_% SCAN_%
SETTINGS_detail_place = SETUP_% DPL_% SCAN_%
SETTINGS_place_checks = IR_%
SETTINGS_spares = SPARE_%
SETTINGS_cts = CTS_% HOLD_% REPAIR_% MIN_CLOCK_ROUTING_LAYER
SETTINGS_route = GRT_% ROUTE_% REPAIR_% DRT_% DECAP_% ANTENNA_% DIODE_CELL FILL_CELLS SRAM_ANTENNA_% EXTRACT_%
SETTINGS_eco_fix = ECO_% CTS_LEAF_%
SETTINGS_final =
settings = $(foreach name,$(sort $(filter $(SETTINGS_$(1)),$(.VARIABLES))),$(name)=$($(name)))

INPUTS_synth = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES)) $(CLOCKS_SDC) $(SRAM_LIB)
INPUTS_floorplan = $(STAMPS)/synth.hash $(COMMON_TCL) $(FLOW_SDC_FILES) flow/floorplan.tcl flow/pins.tcl
INPUTS_pdn = $(STAMPS)/floorplan.hash $(COMMON_TCL) flow/pdn.tcl
INPUTS_scan = $(STAMPS)/pdn.hash $(COMMON_TCL) flow/scan.tcl
INPUTS_global_place = $(STAMPS)/scan.hash $(COMMON_TCL) flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl
INPUTS_detail_place = $(STAMPS)/global_place.hash $(COMMON_TCL) flow/detail_place.tcl flow/scan_stitch.tcl flow/sram_drivers.tcl
INPUTS_place_checks = $(STAMPS)/detail_place.hash flow/setup.tcl flow/place_checks.tcl
INPUTS_spares = $(STAMPS)/detail_place.hash $(COMMON_TCL) flow/spares.tcl flow/scan_stitch.tcl
INPUTS_cts = $(STAMPS)/spares.hash $(COMMON_TCL) flow/cts.tcl flow/clock_balance.tcl flow/clock_groups.tcl flow/scan_stitch.tcl \
  flow/flow_exceptions.sdc
INPUTS_route = $(STAMPS)/cts.hash $(COMMON_TCL) flow/route.tcl flow/extract.tcl flow/flow_exceptions.sdc
INPUTS_eco_fix = $(STAMPS)/route.hash $(COMMON_TCL) flow/eco_fix.tcl flow/eco_session.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/clock_groups.tcl \
  flow/extract.tcl flow/flow_exceptions.sdc
INPUTS_final = $(STAMPS)/eco_fix.hash $(COMMON_TCL) flow/final.tcl flow/extract.tcl flow/flow_exceptions.sdc
$(foreach stage,$(STAGES),$(eval INPUTS_$(stage)_picture = $(STAMPS)/$(stage).hash flow/picture.tcl))

$(STAMPS)/synth.hash: FORCE $(CLOCKS_SDC) $(SRAM_LIB)
$(STAMPS)/floorplan.hash: FORCE $(BUILD_DIR)/synth/msc.v
$(STAMPS)/pdn.hash: FORCE $(BUILD_DIR)/floorplan/msc.odb
$(STAMPS)/scan.hash: FORCE $(BUILD_DIR)/pdn/msc.odb
$(STAMPS)/global_place.hash: FORCE $(BUILD_DIR)/scan/msc.odb
$(STAMPS)/detail_place.hash: FORCE $(BUILD_DIR)/global_place/msc.odb
$(STAMPS)/place_checks.hash: FORCE $(BUILD_DIR)/detail_place/msc.odb
$(STAMPS)/spares.hash: FORCE $(BUILD_DIR)/detail_place/msc.odb
$(STAMPS)/cts.hash: FORCE $(BUILD_DIR)/spares/msc.odb
$(STAMPS)/route.hash: FORCE $(BUILD_DIR)/cts/msc.odb
$(STAMPS)/eco_fix.hash: FORCE $(BUILD_DIR)/route/msc.odb
$(STAMPS)/final.hash: FORCE $(BUILD_DIR)/eco_fix/msc.odb
$(STAMPS)/gds.hash: FORCE $(BUILD_DIR)/final/msc.odb $(SRAM_LEF_COPY)
$(foreach stage,$(STAGES),$(eval $(STAMPS)/$(stage)_picture.hash: FORCE $(BUILD_DIR)/$(stage)/msc.odb))

$(STAMPS)/%.hash:
	@flow/stamp.sh $@ "$(call settings,$*)" $(INPUTS_$*)

# Synthesis
$(BUILD_DIR)/synth/msc.v: $(STAMPS)/synth.hash
	rm -rf $(ORFS_WORK)
	mkdir -p $(LOGS) $(BUILD_DIR)/reports/synth
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SLOW_LIB_FILES)" synth 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/reports/synth/
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Physical stages
define stage_rule
$(BUILD_DIR)/$(1)/msc.odb: $(STAMPS)/$(1).hash
	mkdir -p $(LOGS)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef
$(foreach stage,$(filter-out eco_fix,$(STAGES)),$(eval $(call stage_rule,$(stage))))

define picture_rule
$(BUILD_DIR)/reports/$(1)/$(1).png: $(STAMPS)/$(1)_picture.hash
	STAGE=$(1) $(PICTURE) flow/picture.tcl > $(LOGS)/$(1)_picture.log 2>&1
endef
$(foreach stage,$(STAGES),$(eval $(call picture_rule,$(stage))))

# Timing ECO
# The edit session leaves the block and its state in eco_fix/, and each
# later session reads them, either routes once or, after a round that left
# violations, edits again, and saves them, until one of them writes the
# stage's database.
$(BUILD_DIR)/eco_fix/msc.odb: $(STAMPS)/eco_fix.hash
	mkdir -p $(LOGS)
	rm -rf $@ $(@D)/session.odb $(@D)/state.tcl $(@D)/parasitics $(LOGS)/eco_fix_*.log
	$(OPENROAD) flow/eco_fix.tcl 2>&1 | tee $(LOGS)/eco_fix_1.log
	for session in $$(seq 2 $(ECO_SESSIONS)); do \
	  if [ -f $@ ]; then break; fi; \
	  script=eco_session; \
	  if grep -q '^set edit_pending 1' $(@D)/state.tcl; then script=eco_fix; fi; \
	  ECO_LAST_SESSION=$$([ $$session -eq $(ECO_SESSIONS) ] && echo 1 || echo 0) \
	    $(OPENROAD) flow/$$script.tcl 2>&1 | tee $(LOGS)/eco_fix_$$session.log; \
	done
	test -f $@

# GDS
# The layer file finds its LEFs relative to the DEF, so it is written into
# the DEF's folder. The stream has the top cell's pins on datatype 16 only,
# and the pin shapes are copied to the drawing datatype for DRC.
SETTINGS_gds = SRAM_ANTENNA_%
INPUTS_gds = $(STAMPS)/final.hash flow/copy_pins.py $(SRAM_LEF_COPY)
KLAYOUT = QT_QPA_PLATFORM=offscreen klayout -zz
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# The SRAM LEF copy gives every signal input a gate area, as the route stage
# does in the database. The clock pins are left out there and here, because
# the database takes them as clock pins, not signal pins.
$(SRAM_LEF_COPY): $(SRAM_LEF)
	mkdir -p $(@D)
	awk '/^ *PIN /{ pin = ($$2 !~ /^clk/) } pin && /DIRECTION INPUT/{ print; print "      ANTENNAGATEAREA $(SRAM_ANTENNA_GATE_AREA) ;"; next } /^ *END /{ pin = 0 } { print }' $< > $@

$(BUILD_DIR)/final/msc.gds: $(STAMPS)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt \
	  --output $(BUILD_DIR)/final/klayout.lyt --reference-dir $(BUILD_DIR)/final \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF_COPY)
	$(KLAYOUT) -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final/msc.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(ADDITIONAL_GDS)" -rd seal_file="" \
	  -rd out_file=$(BUILD_DIR)/final/msc_stream.gds -rd tech_file=$(BUILD_DIR)/final/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	! grep -q 'ERROR\|WARN.*\(via\|VIA\)' $(LOGS)/gds.log
	$(KLAYOUT) -rd in_gds=$(BUILD_DIR)/final/msc_stream.gds -rd out_gds=$@ -rd top=$(DESIGN_NAME) \
	  -r flow/copy_pins.py 2>&1 | tee -a $(LOGS)/gds.log
	rm $(BUILD_DIR)/final/msc_stream.gds

# Project figures
.PHONY: clock-report utilization
clock-report: final
	$(OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(LOGS)/clock_tree.log

utilization: final
	UTILIZATION_DBS="$(BUILD_DIR)/floorplan/msc.odb $(BUILD_DIR)/final/msc.odb" \
	  $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(LOGS)/utilization.log

# Hand-off views
# The views are written from a final folder (database, GDS and parasitics)
# into a views folder, by default those of BUILD_DIR. Name others to write the
# views of another database, such as the revision-B ECO. The target builds
# nothing before it: run the gds target first where the folder is a stage of
# this build. Each Liberty view and each mode's SDC is written in a session of
# its own.
VIEWS_FROM ?= $(BUILD_DIR)/final
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_SDC = constraints/msc_func.sdc
VIEWS_WRITE = VIEWS_FROM=$(abspath $(VIEWS_FROM)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(OPENROAD) flow/views.tcl
.PHONY: views views-check
views:
	mkdir -p $(VIEWS_DIR)/logs
	cp $(VIEWS_FROM)/msc.gds $(VIEWS_DIR)/msc.gds
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEWS_FROM)/parasitics/$$corner.spef $(VIEWS_DIR)/msc_$$corner.spef; \
	done
	for view in abstract netlist; do \
	  VIEW=$$view $(VIEWS_WRITE) 2>&1 | tee $(VIEWS_DIR)/logs/$$view.log; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW=sdc SDC_MODE=$$mode $(VIEWS_WRITE) 2>&1 | tee $(VIEWS_DIR)/logs/sdc_$$mode.log; \
	done
	for corner in $(VIEW_CORNERS); do \
	  VIEW=liberty CORNERS=$$corner VIEW_SDC=$(VIEW_SDC) $(VIEWS_WRITE) 2>&1 | tee $(VIEWS_DIR)/logs/liberty_$$corner.log; \
	done
	$(MAKE) --no-print-directory views-check
	ls -l $(VIEWS_DIR)

# Each view is read back in a fresh session with the kit's own SRAM view,
# and the SDC in OpenSTA from within the views folder.
VIEWS_READ = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_CORNERS="$(VIEW_CORNERS)" SRAM_LIB_VIEW=$(SRAM_LIB_SOURCE)
views-check:
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=check_abstract $(VIEWS_READ) openroad -no_splash -no_init -threads 1 -exit flow/views.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/check_abstract.log
	grep -q '^Done: ' $(VIEWS_DIR)/logs/check_abstract.log
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS_DIR)/logs/check_$${mode}_$$corner.log; \
	    (cd $(VIEWS_DIR) && VIEW=check_timing SDC_MODE=$$mode VIEW_CORNER=$$corner $(VIEWS_READ) \
	      sta -no_splash -no_init -threads 1 -exit $(abspath flow/views.tcl)) 2>&1 | tee $$log; \
	    grep -q '^Done: ' $$log; \
	  done; \
	done

# Sign-off
# The whole run records its figures in runs/signoff.csv. The project's own
# checks then read the same final database.
SIGNOFF_FULL = build/signoff/msc
FINAL_DB = $(BUILD_DIR)/final/msc.odb
.PHONY: signoff signoff-run project-checks
signoff: signoff-run project-checks eco-signoff eco-equiv eco-checks

signoff-run: gds
	signoff run signoff/msc.toml --record --out $(SIGNOFF_FULL) 2>&1 | tee $(LOGS)/signoff.log

# The clock-tree figures come last, so that a tree outside its bounds still
# leaves the scan and reset checks run.
project-checks: gds utilization
	CHECK_DB=$(FINAL_DB) scripts/scan_shift.sh
	CHECK_DB=$(FINAL_DB) scripts/four_state.sh
	PLACED_DB=$(FINAL_DB) FLOORPLAN_DB=$(BUILD_DIR)/floorplan/msc.odb \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_final.log
	$(MAKE) --no-print-directory clock-report

# Checks on the placed block
$(BUILD_DIR)/reports/detail_place/checks.done: $(STAMPS)/place_checks.hash
	$(OPENROAD) flow/place_checks.tcl 2>&1 | tee $(LOGS)/place_checks.log
	touch $@

summary:
	@python3 flow/summary.py $(BUILD_DIR)

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Revision-B ECO
include eco/eco.mk

# Cycle traces
# The bench's workload, conflict and back-pressure runs of both revisions,
# with their tile stalls, largest exposure and output digest side by side.
.PHONY: traces
traces:
	mkdir -p $(LOGS)
	scripts/cycle_traces.sh 2>&1 | tee $(LOGS)/cycle_traces.log

# Continuous integration
# The flow runs through global placement, where the gate holds the database
# to its constraints, macros and supplies before the sign-off and project
# checks read it.
SIGNOFF_CI = build/signoff/ci
SIGNOFF_EARLY = build/signoff/ci-early
CI_DB = $(BUILD_DIR)/global_place/msc.odb

.PHONY: ci ci-signoff ci-gate ci-checks
ci: ci-signoff eco-ci ci-gate ci-checks

ci-signoff:
	signoff run signoff/msc.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)

ci-gate: global_place $(SRAM_LEF_COPY)
	CI_STAGE=global_place $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log
	signoff run signoff/msc.toml --early $(CI_DB) --out $(SIGNOFF_EARLY)

ci-checks: ci-gate
	openroad -no_splash -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	openroad -no_splash -no_init -exit tests/cases/macro_turned.tcl 2>&1 | tee $(LOGS)/macro_turned.log
	openroad -no_splash -no_init -exit tests/cases/chain_on_reset_stage.tcl 2>&1 | tee $(LOGS)/chain_on_reset_stage.log
	CHECK_DB=$(CI_DB) scripts/scan_shift.sh
	CHECK_DB=$(CI_DB) scripts/scan_shift.sh --cut-chain 3
	CHECK_DB=$(CI_DB) scripts/four_state.sh
	CHECK_DB=$(CI_DB) scripts/four_state.sh --cut-reset
	if scripts/equiv_rest.sh tests/cases/miter_differs.aig > $(LOGS)/equiv_rest_case.log 2>&1; then \
	  echo "equiv_rest passed a miter that differs"; exit 1; fi; \
	grep -q 'FAIL: the miter is satisfiable' $(LOGS)/equiv_rest_case.log
