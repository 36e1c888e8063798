# Revision-B functional ECO

# Names here start with REVB_, because the timing ECO stage hashes every
# ECO_ setting.

# The patched sources and their netlist depend on the RTL alone, so they sit
# beside the block builds and serve every base run.
REVB_RTL_DIR = $(PROJECT_DIR)/build/eco
REVB_RTL_FILES = $(addprefix build/eco/,$(RTL_FILES))
REVB_SOURCES = $(wildcard rtl/*.sv tb/*.sv model/*.sv) eco/revision_b.patch
REVB_NETLIST = $(REVB_RTL_DIR)/synth/msc.v

# The stage edits the base block's final database, which holds the timing
# ECO's repairs, and writes its results beside the base stages.
REVB_BASE_DB ?= $(BUILD_DIR)/final/msc.odb
REVB_BASE_NETLIST ?= $(BUILD_DIR)/synth/msc.v
REVB_DIR = $(BUILD_DIR)/revision_b
export REVB_SCRIPT_DIR = $(PROJECT_DIR)/eco
REVB_INPUTS = eco/revision_b.tcl eco/revision_b_route.tcl eco/revision_b_size.tcl eco/revision_b_skew.tcl eco/revision_b_output.tcl \
  eco/revision_b_procs.tcl eco/cones.py \
  $(COMMON_TCL) flow/scan_stitch.tcl flow/extract.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/flow_exceptions.sdc

# A spare or a dead gate takes a new cell up to this distance (um, in x plus
# y), and is then moved to that cell's place
export REVB_SPARE_REACH ?= 3000
# A new register farther than this from the nearest sink of its clock (um,
# in x plus y) moves towards it
export REVB_LEAF_REACH ?= 100
# A critical new register may take another leaf of its clock with a sink
# this near (um, in x plus y), keeping this hold slack (ns) at the fast
# corner
export REVB_SKEW_REACH ?= 250
export REVB_HOLD_MARGIN ?= 0.1
# A register that is stitched, in the edit or again after it takes another
# leaf, joins the shortest chain among the links up to this much farther
# (um) than its nearest one
export REVB_CHAIN_REACH ?= 400
# A load behind a base repeater chain this close to the conflict cone's gate
# that drives the chain (um, in x plus y) takes that gate's net directly
export REVB_TAP_REACH ?= 150
# A net this many gates behind its registers counts as late: a register
# copy stands beside the driver of a late input, and a late net of the
# conflict cone takes a buffer for its distant loads first
export REVB_LATE_DEPTH ?= 10
# Sizing of the touched nets' cells: the SDC's 0.5 ns slew limit less the
# flow's 20% margin, steps of drive strength before repair_timing, and the
# setup margin of that repair
export REVB_SLEW_TARGET ?= 0.4
export REVB_SIZE_STEPS ?= 10
export REVB_SETUP_MARGIN ?= 0.3
# A new gate's net of more loads than this is split behind buffers
export REVB_FANOUT ?= 16
# A new register of more loads than this is copied for each group of them
export REVB_COPY_FANOUT ?= 16
export REVB_FANOUT_BUFFER ?= sky130_fd_sc_hd__buf_4
# A patched pin this far from its base driver (um, in x plus y) gets a buffer
# beside the driver, while the added cells stay this many short of the
# ECO's budget, and a substitution mux whose loads all stand this far from
# its register goes beside them
export REVB_FAR_LOAD ?= 400
export REVB_FAR_BUFFER ?= sky130_fd_sc_hd__buf_8
export REVB_CELL_BUDGET ?= 150
export REVB_CELL_RESERVE ?= 4
# Sizing rounds on the routed touched nets that still fail, each followed by
# its own route, and then one output session: a failing new register of one
# load whose input keeps this slack (ns) moves beside that load, and the
# overloaded ones take buffers with the cells that the budget leaves
export REVB_SIZE_ROUNDS ?= 2
export REVB_MOVE_SLACK ?= 2.0
export REVB_OUTPUT_BUFFER ?= sky130_fd_sc_hd__buf_16
# Marker rounds after a finished route, and the stage's sessions in all
REVB_MARKER_ROUNDS ?= 4
REVB_SESSIONS ?= 16
export REVB_MARKER_ROUNDS

.PHONY: eco-rtl eco-synth eco eco-gds eco-signoff eco-checks eco-equiv eco-views eco-ci

eco-rtl: $(REVB_RTL_DIR)/patched.stamp
eco-synth: $(REVB_NETLIST)
eco: $(REVB_DIR)/msc.odb
eco-gds: $(REVB_DIR)/msc.gds

# Patched copy
$(REVB_RTL_DIR)/patched.stamp: $(REVB_SOURCES)
	rm -rf $(REVB_RTL_DIR)/rtl $(REVB_RTL_DIR)/tb $(REVB_RTL_DIR)/model
	mkdir -p $(REVB_RTL_DIR)
	cp -r rtl tb model $(REVB_RTL_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(REVB_RTL_DIR) < eco/revision_b.patch
	touch $@

# Hash files by their contents alone
# A stamp is rewritten only when the hash changes. The base block's files are
# read through stamps and never named as prerequisites, because their own
# stage rules would rebuild a copied base from synthesis, and a base built
# later would make the revision-B netlist look out of date.
define revb_stamp
	@mkdir -p $(@D)
	@hash=$$( { echo "$(2)"; cat $(1); } | sha256sum | cut -d' ' -f1); \
	  if [[ ! -f $@ || $$(cat $@) != $$hash ]]; then echo $$hash > $@; echo "stamp: $@ changed"; fi
endef

$(REVB_RTL_DIR)/synth.hash: FORCE $(REVB_RTL_DIR)/patched.stamp
	$(call revb_stamp,$(REVB_RTL_FILES) flow/config.mk $(CLOCKS_SDC) $(SRAM_LIB_SOURCE),$(SYNTH_ARGS) $(ABC_AREA))

# Revision-B synthesis, with the base block's settings
$(REVB_NETLIST): $(REVB_RTL_DIR)/synth.hash
	test -f $(CLOCKS_SDC) -a -f $(SRAM_LIB)
	rm -rf $(REVB_RTL_DIR)/orfs
	mkdir -p $(REVB_RTL_DIR)/logs $(@D)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(REVB_RTL_DIR)/orfs \
	  RTL_FILES="$(REVB_RTL_FILES)" LIB_FILES="$(SLOW_LIB_FILES)" synth 2>&1 | tee $(REVB_RTL_DIR)/logs/synth.log
	cp $(REVB_RTL_DIR)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(@D)/
	cp $(REVB_RTL_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v $@

# ECO stage on the routed block
$(REVB_DIR)/base.hash: FORCE
	$(call revb_stamp,$(REVB_BASE_DB) $(REVB_BASE_NETLIST) $(SRAM_LEF_COPY),$(foreach name,$(filter REVB_% DRT_% FILL_CELLS,$(.VARIABLES)),$(name)=$($(name))))

# The edit session leaves the block and its state in revision_b/session,
# and each later session reads them and either routes once or, after a route
# whose touched nets fail, sizes their cells, until one of them writes the
# stage's database.
$(REVB_DIR)/msc.odb: $(REVB_DIR)/base.hash $(REVB_NETLIST) $(REVB_INPUTS)
	mkdir -p $(LOGS) $(@D)
	rm -rf $@ $(REVB_DIR)/session $(LOGS)/revision_b_*.log
	REVB_CONES=$(abspath eco/cones.py) REVB_BASE_DB=$(REVB_BASE_DB) REVB_BASE_NETLIST=$(REVB_BASE_NETLIST) \
	  REVB_NETLIST=$(REVB_NETLIST) REVB_DIR=$(REVB_DIR) $(OPENROAD) eco/revision_b.tcl 2>&1 | tee $(LOGS)/revision_b.log
	for session in $$(seq 2 $(REVB_SESSIONS)); do \
	  if [ -f $@ ]; then break; fi; \
	  script=revision_b_route; \
	  if grep -q 'size_pending) 1' $(REVB_DIR)/session/state.tcl; then script=revision_b_size; fi; \
	  if grep -q 'output_pending) 1' $(REVB_DIR)/session/state.tcl; then script=revision_b_output; fi; \
	  REVB_LAST_SESSION=$$([ $$session -eq $(REVB_SESSIONS) ] && echo 1 || echo 0) REVB_DIR=$(REVB_DIR) \
	    $(OPENROAD) eco/$$script.tcl 2>&1 | tee $(LOGS)/revision_b_$$session.log; \
	done
	test -f $@

# GDS, streamed as the base block's from the stage's own DEF
$(REVB_DIR)/msc.gds: $(REVB_DIR)/msc.odb flow/copy_pins.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt \
	  --output $(REVB_DIR)/klayout.lyt --reference-dir $(REVB_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF_COPY)
	$(KLAYOUT) -rd design_name=$(DESIGN_NAME) -rd in_def=$(REVB_DIR)/msc.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(ADDITIONAL_GDS)" -rd seal_file="" \
	  -rd out_file=$(REVB_DIR)/msc_stream.gds -rd tech_file=$(REVB_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/revision_b_gds.log
	! grep -q 'ERROR\|WARN.*\(via\|VIA\)' $(LOGS)/revision_b_gds.log
	$(KLAYOUT) -rd in_gds=$(REVB_DIR)/msc_stream.gds -rd out_gds=$@ -rd top=$(DESIGN_NAME) \
	  -r flow/copy_pins.py 2>&1 | tee -a $(LOGS)/revision_b_gds.log
	rm $(REVB_DIR)/msc_stream.gds

# Sign-off of the patched block, and the checks that need only the sources
# make signoff runs it after the base block's sign-off and checks, and then
# the undecided points and the project's checks of the patched block.
SIGNOFF_REVB = build/signoff/msc_eco
eco-signoff: eco-gds eco-synth
	signoff run signoff/msc_eco.toml -D base=$(patsubst $(PROJECT_DIR)/%,%,$(BUILD_DIR)) --record --out $(SIGNOFF_REVB) \
	  2>&1 | tee $(LOGS)/signoff_eco.log

# Hand-off views of the patched block, written as the base block's are
eco-views: eco-gds
	$(MAKE) --no-print-directory views VIEWS_FROM=$(REVB_DIR) VIEWS_DIR=$(BUILD_DIR)/views_revision_b

# The sign-off's equivalence check leaves a few sampler bits undecided at
# its conflict limit, and ABC decides them without one.
eco-equiv:
	scripts/equiv_rest.sh $(SIGNOFF_REVB)/equiv/abc.rest.aig 2>&1 | tee $(LOGS)/equiv_rest.log

# The floorplan check holds the SRAMs to their places and orientations, and
# the chains to their flops and balance, on the patched block as well.
eco-checks: eco-gds
	CHECK_DB=$(REVB_DIR)/msc.odb CHECK_SUFFIX=_eco scripts/scan_shift.sh
	CHECK_DB=$(REVB_DIR)/msc.odb CHECK_SUFFIX=_eco scripts/four_state.sh
	PLACED_DB=$(REVB_DIR)/msc.odb FLOORPLAN_DB=$(BUILD_DIR)/floorplan/msc.odb \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_eco.log

eco-ci: eco-rtl
	signoff run signoff/msc_eco.toml --only lock,design,bench --out build/signoff/msc_eco-ci
