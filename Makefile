# Lory-BFD build
#
# Each stage depends on a stamp that holds the digest of its inputs. The stamp
# is rewritten only when that digest changes, so a stage reruns when the content
# of its inputs changes, never because a fresh checkout gave the files new dates.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

FLOW_OUT ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_OUT FLOW_HOME
STAMPS := $(FLOW_OUT)/stamps
LOGS := $(FLOW_OUT)/logs
OPENROAD := openroad -no_init -exit
SIGNOFF_CONFIG := signoff/lory_bfd.toml

# A run on other sources names its settings file (FLOW_SETUP) and its RTL folder.
FLOW_SETUP ?=
RTL_DIR ?= rtl
ifneq ($(FLOW_SETUP),)
export FLOW_SETUP
endif

setup := flow/lory_bfd/setup.tcl flow/common.tcl $(FLOW_SETUP)
openroad_common := $(setup) flow/openroad.tcl constraints/lory_bfd_func.sdc

synth_inputs := $(sort $(wildcard $(RTL_DIR)/*.sv)) $(setup) flow/synth.tcl
floorplan_inputs := $(FLOW_OUT)/1_synth.v $(openroad_common) flow/scan.tcl flow/floorplan.tcl flow/lory_bfd/floorplan.tcl
pdn_inputs := $(FLOW_OUT)/2_floorplan.odb $(openroad_common) flow/pdn.tcl
global_inputs := $(FLOW_OUT)/2_pdn.odb $(openroad_common) flow/global_place.tcl
# A run may name edits of its own on the placed database, ahead of the clock
# stage (PLACE_SCRIPTS)
PLACE_SCRIPTS ?=
place_inputs := $(FLOW_OUT)/3_global.odb $(openroad_common) flow/scan.tcl flow/place.tcl $(PLACE_SCRIPTS)
# A run may name edits of its own on the clock stage's database, after the
# tree and before the shift-mode sessions (CTS_SCRIPTS)
CTS_SCRIPTS ?=
cts_inputs := $(FLOW_OUT)/3_place.odb $(openroad_common) flow/scan.tcl flow/cts.tcl flow/lory_bfd/clock.tcl \
  flow/clock_balance.tcl flow/clock_edits.tcl flow/shift_cross.tcl flow/shift_hold.tcl constraints/lory_bfd_shift.sdc \
  $(CTS_SCRIPTS)
global_route_inputs := $(FLOW_OUT)/4_cts.odb $(openroad_common) flow/global_route.tcl flow/lory_bfd/clock.tcl
route_inputs := $(FLOW_OUT)/5_global.odb $(openroad_common) flow/route.tcl flow/lory_bfd/clock.tcl
# A run may name edits of its own on the routed database (EDIT_SCRIPTS),
EDIT_SCRIPTS ?=
edit_inputs := $(FLOW_OUT)/5_route.odb $(openroad_common) flow/extract.tcl flow/eco_common.tcl flow/eco_shift.tcl \
  flow/clock_edits.tcl flow/eco_edit.tcl flow/lory_bfd/eco.tcl flow/lory_bfd/clock.tcl constraints/lory_bfd_shift.sdc \
  $(if $(EDIT_SCRIPTS),$(EDIT_SCRIPTS) eco/eco_route.tcl eco/eco_corner_check.tcl)
# and sessions of its own after the flavour pass (ECO_SCRIPTS)
ECO_SCRIPTS ?=
eco_inputs := $(FLOW_OUT)/5_edit.odb $(openroad_common) flow/extract.tcl flow/eco_common.tcl flow/eco_shift.tcl \
  flow/eco.tcl flow/lory_bfd/eco.tcl flow/lory_bfd/clock.tcl flow/clock_balance.tcl constraints/lory_bfd_shift.sdc \
  $(ECO_SCRIPTS)
final_inputs := $(FLOW_OUT)/5_eco.odb $(openroad_common) flow/final.tcl
gds_inputs := $(FLOW_OUT)/6_final.odb $(setup) flow/gds.tcl flow/gds.py

.PHONY: all synth floorplan pdn global place cts global_route route eco final gds signoff release early \
  handoff check-floorplan check-floorplan-fails image congestion ci clean FORCE

all: place

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/2_pdn.odb
global: $(FLOW_OUT)/3_global.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
global_route: $(FLOW_OUT)/5_global.odb
route: $(FLOW_OUT)/5_route.odb
eco: $(FLOW_OUT)/5_eco.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds

# Content stamps
$(STAMPS)/%.sha256: $$($$*_inputs) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  echo "$* inputs changed:"; diff $@ $@.new 2>/dev/null | sed -n 's/^> [0-9a-f]*  /  /p'; mv $@.new $@; fi

# Stages
$(FLOW_OUT)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log

$(FLOW_OUT)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(FLOW_OUT)/2_pdn.odb: $(STAMPS)/pdn.sha256
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

$(FLOW_OUT)/3_global.odb: $(STAMPS)/global.sha256
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_global.log

$(FLOW_OUT)/3_place.odb: $(STAMPS)/place.sha256
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	for script in $(PLACE_SCRIPTS); do \
	  $(OPENROAD) $$script 2>&1 | tee $(LOGS)/3_place_$$(basename $$script .tcl).log || exit 1; done

$(FLOW_OUT)/4_cts.odb: $(STAMPS)/cts.sha256
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
	for script in $(CTS_SCRIPTS); do \
	  $(OPENROAD) $$script 2>&1 | tee $(LOGS)/4_cts_$$(basename $$script .tcl).log || exit 1; done
	$(OPENROAD) flow/shift_cross.tcl 2>&1 | tee $(LOGS)/4_shift_cross.log
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/4_shift_hold.log

$(FLOW_OUT)/5_global.odb: $(STAMPS)/global_route.sha256
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_global.log

$(FLOW_OUT)/5_route.odb: $(STAMPS)/route.sha256
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# The edit stage (off by default, when it passes 5_route on unchanged) and the
# flavour pass are stages of their own, so that a change to the second keeps
# the first's database.
$(FLOW_OUT)/5_edit.odb: $(STAMPS)/edit.sha256
	EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_route_extract.log
	SHIFT_STAGE=5_route $(OPENROAD) flow/eco_shift.tcl 2>&1 | tee $(LOGS)/5_route_shift.log
	$(OPENROAD) flow/eco_edit.tcl 2>&1 | tee $(LOGS)/5_edit.log
	for script in $(EDIT_SCRIPTS); do \
	  $(OPENROAD) $$script 2>&1 | tee $(LOGS)/5_edit_$$(basename $$script .tcl).log || exit 1; done
	EXTRACT_STAGE=5_edit $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_edit_extract.log
	@# With its edits off the stage copies 5_route.odb, and the copy keeps that
	@# file's time, older than this stage's stamp.
	touch $@

$(FLOW_OUT)/5_eco.odb: $(STAMPS)/eco.sha256
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_eco.log
	for script in $(ECO_SCRIPTS); do \
	  $(OPENROAD) $$script 2>&1 | tee $(LOGS)/5_eco_$$(basename $$script .tcl).log || exit 1; done
	SHIFT_STAGE=5_eco $(OPENROAD) flow/eco_shift.tcl 2>&1 | tee $(LOGS)/5_eco_shift.log

$(FLOW_OUT)/6_final.odb: $(STAMPS)/final.sha256
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(FLOW_OUT)/6_final.gds: $(STAMPS)/gds.sha256
	$(OPENROAD) flow/gds.tcl 2>&1 | tee $(LOGS)/6_gds.log

# Hand-off views: GDS, abstract, netlist, parasitics and timing models at SS and FF,
# constraints by mode, clock arrival at each corner and the scan chain order
HANDOFF := $(FLOW_OUT)/handoff
handoff_inputs := $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/reports/scan_chains.txt \
  $(openroad_common) constraints/lory_bfd_shift.sdc flow/lory_bfd/clock.tcl flow/handoff.tcl flow/abstract_lef.tcl \
  flow/handoff_sdc.tcl scripts/clock_arrival.tcl scripts/scan_table.py scripts/handoff_manifest.py
handoff: $(HANDOFF)/MANIFEST.txt

# The SDC and clock arrival sessions read the parasitics that the corner sessions extract.
$(HANDOFF)/MANIFEST.txt: $(STAMPS)/handoff.sha256
	rm -rf $(HANDOFF)
	@mkdir -p $(LOGS) $(HANDOFF)
	HANDOFF_CORNER=FF $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/7_handoff_FF.log
	HANDOFF_CORNER=SS $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/7_handoff_SS.log
	HANDOFF_MODE=func $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/7_handoff_func.log
	HANDOFF_MODE=shift $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/7_handoff_shift.log
	HANDOFF_CORNER=SS $(OPENROAD) scripts/clock_arrival.tcl 2>&1 | tee $(LOGS)/7_clock_arrival_SS.log
	HANDOFF_CORNER=FF $(OPENROAD) scripts/clock_arrival.tcl 2>&1 | tee $(LOGS)/7_clock_arrival_FF.log
	python3 scripts/scan_table.py $(FLOW_OUT)/reports/scan_chains.txt $(HANDOFF)/scan_chains.txt
	python3 scripts/handoff_manifest.py $(FLOW_OUT)

# Reports on the placed design
image: $(FLOW_OUT)/reports/3_place.png

$(FLOW_OUT)/reports/3_place.png: $(FLOW_OUT)/3_place.odb flow/layout_image.py
	klayout -b -r flow/layout_image.py -rd source=$(FLOW_OUT)/3_place.def -rd image=$@

congestion: $(FLOW_OUT)/3_place.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/3_congestion.log

# Floorplan and scan targets on the placed design
FLOORPLAN_DB ?= $(FLOW_OUT)/3_place.odb
FLOORPLAN_START ?= $(FLOW_OUT)/2_floorplan.odb
floorplan_env = FLOORPLAN_DB=$(FLOORPLAN_DB) FLOORPLAN_START=$(FLOORPLAN_START)

check-floorplan: $(FLOORPLAN_START) $(FLOORPLAN_DB)
	@mkdir -p $(LOGS)
	$(floorplan_env) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same check on a placed design spoiled by tests/cases/floorplan_faults.tcl
# must fail, and name every fault that the case plants.
check-floorplan-fails: $(FLOORPLAN_START) $(FLOORPLAN_DB)
	@mkdir -p $(LOGS)
	@if $(floorplan_env) FLOORPLAN_EDIT=tests/cases/floorplan_faults.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_fails.log 2>&1; then \
	  echo "check_floorplan passed a spoiled design"; exit 1; fi
	@for fault in orientation pin_side halo layers chain; do \
	  grep -q "FAIL $$fault" $(LOGS)/check_floorplan_fails.log || \
	    { echo "check_floorplan missed the planted $$fault fault"; exit 1; }; done
	@echo "check_floorplan caught every planted fault"

early: $(FLOW_OUT)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/3_place.odb

# Release 1.2.1: the mended RTL in a layout run of its own
# The frozen sources stay as they are. The mends are patches applied to a copy
# under build/, which the run's synthesis, its sign-off configuration and its
# testbench read. The run takes the flow's stage names in its own folder.
MEND_OUT := build/mend
MEND_SRC := $(MEND_OUT)/src
MEND_FLOW := $(MEND_OUT)/flow
MEND_HANDOFF := $(MEND_FLOW)/handoff
mend_source_inputs := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*/*) $(wildcard model/*.py) \
  $(wildcard mend/*.patch))
mend_make := $(MAKE) --no-print-directory FLOW_OUT=$(MEND_FLOW) FLOW_SETUP=mend/setup.tcl RTL_DIR=$(MEND_SRC)/rtl \
  CTS_SCRIPTS=mend/gate_beside_buffer.tcl EDIT_SCRIPTS="mend/sync_clock.tcl mend/slew_driver.tcl mend/corner_guard.tcl" \
  ECO_SCRIPTS="mend/port_clock.tcl mend/port_clock_timing.tcl"

.PHONY: mend-sources mend-cases mend mend-place
mend-sources: $(MEND_SRC)/applied

$(MEND_SRC)/applied: $(mend_source_inputs)
	rm -rf $(MEND_SRC)
	@mkdir -p $(MEND_SRC)
	cp -r rtl tb model $(MEND_SRC)/
	@for patch in $(sort $(wildcard mend/*.patch)); do \
	  echo "patch $$patch"; patch -p1 -s -d $(MEND_SRC) < $$patch || exit 1; done
	@touch $@

# The change's vectors, from its patched reference model, into tests/cases
mend-cases: mend-sources
	python3 $(MEND_SRC)/model/gen_cases.py --out tests/cases

# Every stage of the flow on the mended sources, and its hand-off views
mend: mend-sources
	$(mend_make) gds handoff

mend-place: mend-sources
	$(mend_make) place

# The bridge's acknowledge check, built into the mended testbench outside sign-off
.PHONY: mend-bridge-check
mend-bridge-check: mend-sources
	sh $(MEND_SRC)/tb/run_bridge_check.sh

# Files that a stage writes beside its database
$(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.spef: $(FLOW_OUT)/6_final.odb ;
$(FLOW_OUT)/reports/scan_chains.txt: $(FLOW_OUT)/4_cts.odb ;

# The change's abstract keeps release 1.2's outline and pins, and the same
# comparison on an abstract with one pin moved must fail.
.PHONY: check-abstract check-abstract-fails
ABSTRACT_BASE ?= $(HANDOFF)/lory_bfd.lef
ABSTRACT ?= $(MEND_HANDOFF)/lory_bfd.lef

check-abstract:
	python3 scripts/compare_abstract.py $(ABSTRACT_BASE) $(ABSTRACT)

check-abstract-fails:
	@mkdir -p $(CHECK_OUT)/abstract
	python3 tests/cases/abstract_pin_moved.py $(ABSTRACT) $(CHECK_OUT)/abstract/moved.lef
	@if python3 scripts/compare_abstract.py $(ABSTRACT_BASE) $(CHECK_OUT)/abstract/moved.lef \
	  > $(CHECK_OUT)/abstract/check.log 2>&1; then echo "compare_abstract passed a moved pin"; exit 1; fi
	@grep -F "FAIL pin ahb_addr[0] differs" $(CHECK_OUT)/abstract/check.log || \
	  { echo "compare_abstract failed for another reason"; exit 1; }

# Whole sign-off from the committed files, then our own checks on the final
# database, for the block and for the mended run (scripts/signoff_all.sh).
# make signoff writes the runs' figures to runs/signoff.csv. The release target
# applies the release bars, under which nothing may be open, and holds the
# figures to that committed record instead, since a release run may not write
# it. The mend- targets do the same for the mended run alone.
signoff: $(FLOW_OUT)/6_final.gds $(HANDOFF)/MANIFEST.txt mend
	FLOW_OUT=$(FLOW_OUT) MEND_FLOW=$(MEND_FLOW) scripts/signoff_all.sh record base mend

release: $(FLOW_OUT)/6_final.gds $(HANDOFF)/MANIFEST.txt mend
	FLOW_OUT=$(FLOW_OUT) MEND_FLOW=$(MEND_FLOW) scripts/signoff_all.sh release base mend

.PHONY: mend-signoff mend-release
mend-signoff: mend
	FLOW_OUT=$(FLOW_OUT) MEND_FLOW=$(MEND_FLOW) scripts/signoff_all.sh record mend

mend-release: mend
	FLOW_OUT=$(FLOW_OUT) MEND_FLOW=$(MEND_FLOW) scripts/signoff_all.sh release mend

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
	$(MAKE) mend-sources
	signoff run signoff/lory_bfd_mend.toml --only design,bench -j 8 --out build/signoff/ci_mend
	$(MAKE) mend-bridge-check
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/3_place.odb
	$(MAKE) check-floorplan check-floorplan-fails

# Netlist checks of our own, on the placed netlist until the final one exists
CHECK_NETLIST ?= $(FLOW_OUT)/3_place.v
CHECK_DB ?= $(FLOW_OUT)/3_place.odb
CHECK_SPEF ?=
CHECK_CHAINS := $(FLOW_OUT)/reports/scan_chains.txt
CHECK_OUT := build/checks

.PHONY: check-scan check-four-state check-idle-power check-scan-fails check-four-state-fails check-idle-power-fails checks lanes cases

check-scan:
	python3 scripts/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS)

check-four-state:
	python3 scripts/four_state.py $(CHECK_NETLIST)

check-idle-power:
	POWER_NETLIST=$(CHECK_NETLIST) POWER_DB=$(CHECK_DB) POWER_SPEF=$(CHECK_SPEF) python3 scripts/idle_power.py

# Each check on a netlist spoiled by its case in tests/cases must fail, and for that reason
check-scan-fails:
	@mkdir -p $(CHECK_OUT)/scan_broken
	python3 tests/cases/scan_break.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_OUT)/scan_broken/netlist.v
	@if python3 scripts/scan_shift.py $(CHECK_OUT)/scan_broken/netlist.v $(CHECK_CHAINS) \
	  > $(CHECK_OUT)/scan_broken/check.log 2>&1; then echo "scan_shift passed a broken chain"; exit 1; fi
	@grep "^chain 3: .*FAIL" $(CHECK_OUT)/scan_broken/check.log || { echo "scan_shift missed the broken chain"; exit 1; }

check-four-state-fails:
	@mkdir -p $(CHECK_OUT)/no_reset
	python3 tests/cases/four_state_no_reset.py $(CHECK_NETLIST) $(CHECK_OUT)/no_reset/netlist.v rpt_valid
	@if python3 scripts/four_state.py $(CHECK_OUT)/no_reset/netlist.v > $(CHECK_OUT)/no_reset/check.log 2>&1; then \
	  echo "four_state passed a flag without reset"; exit 1; fi
	@grep -m1 "rpt_valid x" $(CHECK_OUT)/no_reset/check.log || { echo "four_state missed the unknown rpt_valid"; exit 1; }

check-idle-power-fails:
	@mkdir -p $(CHECK_OUT)/gates_open
	python3 tests/cases/power_gates_open.py $(CHECK_NETLIST) $(CHECK_OUT)/gates_open/netlist.v
	@if POWER_NETLIST=$(CHECK_OUT)/gates_open/netlist.v POWER_DB=$(CHECK_DB) POWER_SPEF=$(CHECK_SPEF) \
	  python3 scripts/idle_power.py > $(CHECK_OUT)/gates_open/check.log 2>&1; then \
	  echo "idle_power passed open root gates"; exit 1; fi
	@grep "IDLE POWER FAIL: standard-cell idle power" $(CHECK_OUT)/gates_open/check.log || \
	  { echo "idle_power failed for another reason"; exit 1; }

checks: check-scan check-four-state check-idle-power check-scan-fails check-four-state-fails check-idle-power-fails

# Idle power by clock branch, kind and Vt flavour, on the two dumps that
# check-idle-power leaves for the same netlist
.PHONY: idle-breakdown
POWER_WORK = $(CHECK_OUT)/power/$(subst /,_,$(patsubst %/,%,$(dir $(CHECK_NETLIST))))

idle-breakdown:
	@mkdir -p $(LOGS)
	@POWER_DB=$(CHECK_DB) POWER_SPEF=$(CHECK_SPEF) POWER_IDLE_VCD=$(POWER_WORK)/idle.vcd \
	  POWER_LOAD_VCD=$(POWER_WORK)/workload.vcd $(OPENROAD) scripts/idle_breakdown.tcl > $(LOGS)/idle_breakdown.log 2>&1 || \
	  { tail -3 $(LOGS)/idle_breakdown.log; exit 1; }
	@sed -n '/^Idle power by clock branch/,$$p' $(LOGS)/idle_breakdown.log | grep -v '^\(Annotated\|vcd\|unannotated\) '

# Clock network power by part and its floor. Sign-off's power covers the whole
# workload run, not the sweep window that the idle check dumps, so the run is
# dumped again from start to finish with the check's simulation.
.PHONY: workload-dump clock-floor
FLOOR_VCD ?= $(POWER_WORK)/workload_whole.vcd

workload-dump:
	@test -x $(POWER_WORK)/obj/sim || { echo "no simulation in $(POWER_WORK), run make check-idle-power first"; exit 1; }
	$(POWER_WORK)/obj/sim +test=workload +period_ns=0.94118 +vcd=$(POWER_WORK)/workload_whole_renamed.vcd \
	  +from_ns=0 +to_ns=1000000 > $(POWER_WORK)/workload_whole.log
	@grep -q "^BENCH PASS" $(POWER_WORK)/workload_whole.log || { echo "the workload run fails, see $(POWER_WORK)/workload_whole.log"; exit 1; }
	sed -E '1,/^\$$enddefinitions/ s/\bn_([0-9]+)_\b/_\1_/g' $(POWER_WORK)/workload_whole_renamed.vcd > $(FLOOR_VCD)
	rm $(POWER_WORK)/workload_whole_renamed.vcd

clock-floor:
	@mkdir -p $(CHECK_OUT)
	@POWER_DB=$(CHECK_DB) POWER_SPEF=$(CHECK_SPEF) POWER_LOAD_VCD=$(FLOOR_VCD) $(OPENROAD) -threads 2 scripts/clock_floor.tcl \
	  > $(CHECK_OUT)/clock_floor.log 2>&1 || { grep "CLOCK FLOOR FAIL\|Error" $(CHECK_OUT)/clock_floor.log; exit 1; }
	@sed -n '/^Clock network power/,$$p' $(CHECK_OUT)/clock_floor.log

# Clock-tree figures of our own at each corner, and the same check on a tree
# with one SRAM clock pin detached, which must fail
.PHONY: clock-report clock-report-fails

CLOCK_DB ?= $(FLOW_OUT)/4_cts.odb
CLOCK_SPEF ?=
clock_env = CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF)

# Both corners run, whatever the first one gives.
clock-report: $(CLOCK_DB)
	@mkdir -p $(LOGS)
	@status=0; for corner in SS FF; do \
	  $(clock_env) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$$corner.log \
	    || status=1; done; exit $$status

clock-report-fails: $(CLOCK_DB)
	@mkdir -p $(LOGS)
	@if $(clock_env) CLOCK_EDIT=tests/cases/clock_sram_detached.tcl CLOCK_CORNER=SS $(OPENROAD) scripts/clock_report.tcl \
	  > $(LOGS)/clock_report_fails.log 2>&1; then echo "clock_report passed a detached SRAM clock"; exit 1; fi
	@grep -qF "FAIL sram: u_front.u_pilot_buffer.g_bank[5]" $(LOGS)/clock_report_fails.log || \
	  { echo "clock_report failed for another reason"; exit 1; }

# Hold buffers by where their chains end, and by the stage that inserted them
.PHONY: hold-census hold-margin-study

HOLD_DB ?= $(FLOW_OUT)/6_final.odb

hold-census:
	@mkdir -p $(LOGS)
	HOLD_DB=$(HOLD_DB) $(OPENROAD) scripts/hold_census.tcl 2>&1 | tee $(LOGS)/hold_census.log

# Clock tables of the integration notes from the hand-off clock reports
.PHONY: integration-tables
integration-tables: $(HANDOFF)/MANIFEST.txt
	python3 scripts/integration_tables.py $(HANDOFF) $(or $(RUN),this build)

# Standard cells by kind
KINDS_DB ?= $(FLOW_OUT)/6_final.odb

.PHONY: cell-kinds
cell-kinds:
	@KINDS_DB=$(KINDS_DB) $(OPENROAD) scripts/cell_kinds.tcl 2>&1 | sed -n '/^cell kinds/,$$p;/FAIL/p'

# Hold slack at FF on the placement and global-route estimates against the
# extraction, in each view in a session of its own
STUDY_DB ?= $(FLOW_OUT)/6_final.odb
STUDY_SPEF ?= $(FLOW_OUT)/6_final.spef

hold-margin-study:
	@mkdir -p $(LOGS)
	@status=0; for view in func shift; do \
	  STUDY_VIEW=$$view STUDY_DB=$(STUDY_DB) STUDY_SPEF=$(STUDY_SPEF) $(OPENROAD) scripts/hold_margin_study.tcl \
	    > $(LOGS)/hold_margin_$$view.log 2>&1 || { status=1; tail -3 $(LOGS)/hold_margin_$$view.log; }; done; exit $$status
	@cat $(FLOW_OUT)/reports/hold_margin_func.txt $(FLOW_OUT)/reports/hold_margin_shift.txt

# Testbench at the lane counts that sign-off does not build
lanes:
	tb/run_lanes.sh 2 3 4

# Test vectors from the reference model
cases:
	python3 model/test_model.py
	python3 model/gen_cases.py

clean:
	rm -rf $(FLOW_OUT)
