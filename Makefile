# ============================================================================
# Makefile : build targets of the edf block
# ============================================================================
# make synth       netlist and cell count
# make floorplan   outline, macros, pins and blockages
# make place       scan swap, power grid, placement and the floorplan check
# make global-place the same, stopped after global placement and the chains
# make cts         clock tree, early macro clocks, setup and hold repair
# make groute      global route, slew, setup and hold repair, congestion and
#                  channel mouth overflow
# make route       detailed route and antenna repair
# make eco         timing repair on the routed database
# make gds         fill, final database, netlist, timing and GDS
# make signoff     the full sign-off run, the project's own checks and the
#                  sign-off runs of both ECO revisions
# make check       model, bench, coverage, mutants, four-state and crossing runs
#                  (no layout)
# make ci          the README's test command: check beside global-place, then
#                  the floorplan check beside the early sign-off on its database
# make eco1, eco2  the late changes as ECOs on the routed database (flow/eco_revisions.mk)
# make handoff     hand-off views of a final database (flow/handoff.mk)
# Every stage is rebuilt when the content of its inputs changes. Override
# BUILD and DESIGN_JSON to run the flow elsewhere.

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
PROJECT_ROOT := $(CURDIR)
DESIGN_JSON  ?= design.json
BUILD        ?= build/edf
THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= python3

ECO_ROUNDS   ?= 1
# Antenna rounds and router iterations of the ECO stages (flow/eco_lib.tcl)
ECO_ANTENNA_ROUNDS   ?= 3
ECO_ROUTE_ITERATIONS ?= 20

OPENROAD = PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(abspath $(BUILD)) THREADS=$(THREADS) ECO_ROUNDS=$(ECO_ROUNDS) \
           ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
           FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan scan pdn place global-place cts groute route eco final gds check-floorplan check ci ci-layout signoff FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds one hash of its files and settings and is rewritten only when
# that hash changes, so a stage follows content and not file dates.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1) /dev/null | sha256sum | cut -c1-64; echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
RTL_FILES ?= $(abspath $(if $(wildcard $(DESIGN_JSON)),$(shell jq -r '.files[]' $(DESIGN_JSON)),$(wildcard rtl/*.v)))
ORFS_WORK  = $(abspath $(BUILD))/orfs
ORFS_SYNTH = $(ORFS_WORK)/results/ihp-sg13g2/edf/base
DONT_USE   = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
       PROJECT_ROOT=$(PROJECT_ROOT) VERILOG_FILES="$(RTL_FILES)" \
       DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS)

synth: $(BUILD)/synth.v

$(BUILD)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard $(DESIGN_JSON)) flow/config.mk flow/synth.tcl,$(DONT_USE))

# Yosys runs on one thread. On the RTL of the fifth timing round its
# threaded opt_clean stayed in rmunused_module_cells for 70 minutes in one
# run and 11 in another before they were stopped, and on one thread
# synthesis passed that point in 3 minutes (synth-frame-5).
$(BUILD)/synth.v: $(BUILD)/synth.hash
	rm -rf $(ORFS_SYNTH) $(ORFS_WORK)/logs
	YOSYS_MAX_THREADS=1 $(ORFS) do-yosys-canonicalize do-yosys > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	cp $(ORFS_SYNTH)/1_2_yosys.v $@
	tclsh flow/synth_figures.tcl $(ORFS_WORK)/reports/ihp-sg13g2/edf/base/synth_stat.json | tee $(BUILD)/synth_figures.txt

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------
COMMON = flow/load.tcl flow/settings.tcl

floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/place.odb check-floorplan
global-place: $(BUILD)/global_place.odb
cts:       $(BUILD)/cts.odb
groute:    $(BUILD)/groute.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb
final:     $(BUILD)/final.odb
gds:       $(BUILD)/final.gds

$(BUILD)/floorplan.hash: $(BUILD)/synth.hash FORCE
	$(call stamp,$< $(COMMON) flow/floorplan.tcl flow/pin_order.tcl doc/interface.rst,)
$(BUILD)/scan.hash: $(BUILD)/floorplan.hash FORCE
	$(call stamp,$< $(COMMON) flow/scan.tcl,)
$(BUILD)/pdn.hash: $(BUILD)/scan.hash FORCE
	$(call stamp,$< $(COMMON) flow/pdn.tcl,)
$(BUILD)/place.hash: $(BUILD)/pdn.hash FORCE
	$(call stamp,$< $(COMMON) flow/place.tcl $(wildcard constraints/*.sdc),)
$(BUILD)/global_place.hash: $(BUILD)/pdn.hash FORCE
	$(call stamp,$< $(COMMON) flow/place.tcl $(wildcard constraints/*.sdc),)
$(BUILD)/cts.hash: $(BUILD)/place.hash FORCE
	$(call stamp,$< $(COMMON) flow/cts.tcl $(wildcard constraints/*.sdc),)
$(BUILD)/groute.hash: $(BUILD)/cts.hash FORCE
	$(call stamp,$< $(COMMON) flow/groute.tcl flow/groute_hold.tcl flow/groute_lib.tcl $(wildcard constraints/*.sdc),)
$(BUILD)/route.hash: $(BUILD)/groute.hash FORCE
	$(call stamp,$< $(COMMON) flow/route.tcl flow/antenna.tcl $(wildcard constraints/*.sdc),)
$(BUILD)/eco.hash: $(BUILD)/route.hash FORCE
	$(call stamp,$< $(COMMON) flow/eco.tcl flow/eco_round.tcl flow/eco_finish.tcl flow/eco_lib.tcl flow/antenna.tcl $(wildcard constraints/*.sdc),$(ECO_ROUNDS) $(ECO_ANTENNA_ROUNDS) $(ECO_ROUTE_ITERATIONS))
$(BUILD)/final.hash: $(BUILD)/eco.hash FORCE
	$(call stamp,$< $(COMMON) flow/final.tcl flow/eco_lib.tcl $(wildcard constraints/*.sdc),)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash $(BUILD)/synth.v
$(BUILD)/scan.odb:      $(BUILD)/scan.hash      $(BUILD)/floorplan.odb
$(BUILD)/pdn.odb:       $(BUILD)/pdn.hash       $(BUILD)/scan.odb
$(BUILD)/place.odb:     $(BUILD)/place.hash     $(BUILD)/pdn.odb
$(BUILD)/global_place.odb: $(BUILD)/global_place.hash $(BUILD)/pdn.odb
$(BUILD)/cts.odb:       $(BUILD)/cts.hash       $(BUILD)/place.odb
$(BUILD)/groute.odb:    $(BUILD)/groute.hash    $(BUILD)/cts.odb
$(BUILD)/route.odb:     $(BUILD)/route.hash     $(BUILD)/groute.odb
$(BUILD)/eco.odb:       $(BUILD)/eco.hash       $(BUILD)/route.odb
$(BUILD)/final.odb:     $(BUILD)/final.hash     $(BUILD)/eco.odb

$(BUILD)/%.odb:
	@rm -f $@
	$(OPENROAD) flow/$*.tcl 2>&1 | tee $(BUILD)/$*.log

# CI's placement ends after global placement and the chains, with the same
# checks and timing report as the full stage.
$(BUILD)/global_place.odb:
	@rm -f $@
	PLACE_STOP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/global_place.log

# Global route runs in two sessions: slew and setup repair, then a new
# global route of the repaired netlist and hold repair.
$(BUILD)/groute.odb:
	@rm -f $@ $(BUILD)/groute_setup.odb
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/groute.log
	$(OPENROAD) flow/groute_hold.tcl 2>&1 | tee $(BUILD)/groute_hold.log

# The ECO runs in two sessions: the repair round, then delay cells at the
# hold endpoints left after its reroute, and antenna repair.
$(BUILD)/eco.odb:
	@rm -f $@ $(BUILD)/eco_repair.odb
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log
	$(OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(BUILD)/eco_finish.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The technology file finds its LEFs from the DEF's folder, so it is written
# next to the DEF.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM         = RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_INPUTS   = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds

# The SRAM's GDS leaves its bit-cell kit's filler cells empty, as the
# platform notes.
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	              $(PLATFORM_DIR)/lef/$(SRAM).lef \
	  --reference-dir $(abspath $(BUILD)) --map-files $(PLATFORM_DIR)/sg13g2.map
	rm -f $@
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' \
	klayout -zz -rd design_name=edf -rd in_def=$(abspath $(BUILD))/final.def \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(abspath $(BUILD))/klayout.lyt -rd out_file=$(abspath $(BUILD))/final.new.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/gds.log
	mv $(BUILD)/final.new.gds $@

check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
SIGNOFF     = signoff run signoff/edf.toml
SIGNOFF_OUT = $(abspath $(BUILD))/signoff
SIGNOFF_FLAGS ?=

check:
	python3 model/schedule.py
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench
	BUILD=$(BUILD) scripts/four_state.sh
	BUILD=$(BUILD) scripts/crossing.sh

# The project's own checks run after the command, whose verdict is kept.
signoff: $(BUILD)/final.gds
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	BUILD=$(BUILD) scripts/scan_shift.sh $(BUILD)/final.v || status=1; \
	BUILD=$(BUILD) scripts/four_state.sh || status=1; \
	BUILD=$(BUILD) scripts/crossing.sh || status=1; \
	CHECKED_DB=$(abspath $(BUILD))/final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/check_floorplan_final.log || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 signoff-eco2 || status=1; \
	exit $$status

# The bench part runs beside the layout part, and its output follows once
# both are done. It runs at a lower priority, because the mutation check
# starts its simulations on every core while synthesis, which uses one core,
# sets the length of the whole run.
ci:
	@mkdir -p $(BUILD)
	nice -n 10 $(MAKE) --no-print-directory check > $(BUILD)/ci_check.log 2>&1 & check=$$!; \
	$(MAKE) --no-print-directory ci-layout; status=$$?; \
	wait $$check || status=1; \
	cat $(BUILD)/ci_check.log; \
	exit $$status

# The floorplan check and the early run read the same database side by side.
ci-layout: $(BUILD)/global_place.odb
	$(SIGNOFF) --early $< --out $(SIGNOFF_OUT)/early > $(BUILD)/ci_early.log 2>&1 & early=$$!; \
	CHECKED_DB=$(abspath $<) $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/check_floorplan_global.log; status=$$?; \
	wait $$early || status=1; \
	cat $(BUILD)/ci_early.log; \
	exit $$status

FORCE:
include flow/eco_revisions.mk
include flow/handoff.mk
