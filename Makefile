# crg build

PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
RUN ?= main
RUN_DIR := $(PROJECT_DIR)/build/flow/$(RUN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
THREADS ?= 4
ASAP7_USE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Keep the temporary folder short, because abc hangs on a long one.
export TMPDIR := /tmp
export PROJECT_DIR FLOW_HOME RUN_DIR THREADS ASAP7_USE_VT

.PHONY: all synth floorplan scan taps pdn global_place stitch detail_place place early check ci lint picture floorplan_picture spares_picture c10 clean_flow

.DELETE_ON_ERROR:

all: place

-include model/vectors.mk

# Later stages, scan, releases 1.5 to 1.7, and sign-off
# The ECO scripts of releases 1.3 and 1.4 in eco/ are not part of this build. Releases 1.5 and 1.6
# take only their patches, and release 1.7 is an ECO on release 1.6 (eco/1.7).
include $(sort $(wildcard flow/*.mk tests/*/*.mk scripts/*.mk release/*/*.mk)) $(wildcard eco/1.7/*.mk)

# Synthesis
# The platform's own DONT_USE_CELLS is replaced on the command line, so it is repeated here.
# DFFHQx4 has no scan twin and is kept out.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	FLOW_VARIANT=$(RUN) WORK_HOME=$(RUN_DIR)/orfs \
	RESULTS_DIR=$(RUN_DIR) LOG_DIR=$(RUN_DIR)/logs \
	REPORTS_DIR=$(RUN_DIR)/reports OBJECTS_DIR=$(RUN_DIR)/objects \
	VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE)"

synth: $(RUN_DIR)/1_synth.odb

$(RUN_DIR)/1_synth.odb: $(RTL_FILES) constraints/func.sdc flow/config.mk flow/synth.tcl
	mkdir -p $(RUN_DIR)/logs
	$(ORFS) clean_synth
	$(ORFS) synth
	scripts/count_cells.tcl $(RUN_DIR)/reports/synth_stat.txt | tee $(RUN_DIR)/reports/logic_cells.txt

# Own stages
OPENROAD := openroad -no_init -exit -threads $(THREADS)
STAGE_DEPS := flow/load.tcl constraints/func.sdc

floorplan: $(RUN_DIR)/2_floorplan.odb
scan: $(RUN_DIR)/3_scan.odb
taps: $(RUN_DIR)/4_taps.odb
pdn: $(RUN_DIR)/5_pdn.odb
global_place: $(RUN_DIR)/6_global_place.odb
stitch: $(RUN_DIR)/6_1_stitch.odb
detail_place: $(RUN_DIR)/7_detail_place.odb
place: detail_place

$(RUN_DIR)/2_floorplan.odb: $(RUN_DIR)/1_synth.odb flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(RUN_DIR)/logs/2_floorplan.log

$(RUN_DIR)/3_scan.odb: $(RUN_DIR)/2_floorplan.odb flow/scan.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(RUN_DIR)/logs/3_scan.log

$(RUN_DIR)/4_taps.odb: $(RUN_DIR)/3_scan.odb flow/taps.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/taps.tcl 2>&1 | tee $(RUN_DIR)/logs/4_taps.log

$(RUN_DIR)/5_pdn.odb: $(RUN_DIR)/4_taps.odb flow/pdn.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(RUN_DIR)/logs/5_pdn.log

$(RUN_DIR)/6_global_place.odb: $(RUN_DIR)/5_pdn.odb flow/global_place.tcl flow/report.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(RUN_DIR)/logs/6_global_place.log
	@echo "check: SDC names"
	! grep -E 'STA-0(349|351|354|361|363|366)' $(RUN_DIR)/logs/6_global_place.log

$(RUN_DIR)/6_1_stitch.odb: $(RUN_DIR)/6_global_place.odb flow/stitch.tcl flow/spares.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(RUN_DIR)/logs/6_1_stitch.log

$(RUN_DIR)/7_detail_place.odb: $(RUN_DIR)/6_1_stitch.odb flow/detail_place.tcl flow/fanout_split.tcl flow/groups.tcl flow/report.tcl $(STAGE_DEPS)
	DONT_USE="$(DONT_USE)" $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(RUN_DIR)/logs/7_detail_place.log

clean_flow:
	rm -rf $(RUN_DIR)

# Checks
EARLY_CONFIG ?= signoff/crg.toml

early: $(RUN_DIR)/6_1_stitch.odb
	signoff run $(EARLY_CONFIG) -j $(THREADS) -D run=$(RUN) --early build/flow/$(RUN)/6_1_stitch.odb

check: $(RUN_DIR)/6_1_stitch.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(RUN_DIR)/logs/check_floorplan.log

# Lint the RTL with every warning on
# The bench build hides lint warnings, and an unconnected pin there once took a random value.
lint:
	verilator --lint-only -Wall --top-module crg $(RTL_FILES) models/fakeram7_128x64.v models/fakeram_256x64.v models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v

# Run every CI step even after a failure, and fail at the end
# CI checks release 1.7: its RTL checks and six-carrier runs in the tree of the patched copy, and
# the flow through scan stitching from that tree into build/flow/main. The ECO itself needs a
# routed database of release 1.6, so only make signoff lays it. The sign-off of the RTL
# runs beside the flow, with its output held in a log until the flow ends, because the two in a
# row took 22 minutes at eight threads.
CI_LOG := build/ci_signoff.log
CI_TREE_MAKE := $(MAKE) --no-print-directory -C $(REL17_TREE)
ci:
	status=0; \
	echo "ci: patched copy of release 1.7 and its tree"; \
	$(MAKE) rel17_src rel17_tree || exit 1; \
	echo "ci: lint of the RTL"; \
	$(CI_TREE_MAKE) lint || status=1; \
	echo "ci: design review case C10, the TIMER subframe reads, the six-carrier runs and the parser replays"; \
	(cd $(REL17_TREE) && tests/c10/run.sh) || status=1; \
	(cd $(REL17_TREE) && tests/subframe/run.sh) || status=1; \
	(cd $(REL17_TREE) && tests/six_carriers/run.sh) || status=1; \
	(cd $(REL17_TREE) && tests/unit/parser_replay/run.sh) || status=1; \
	mkdir -p build; \
	echo "ci: sign-off of lock, design, bench, coverage and mutants, beside the flow, log in $(CI_LOG)"; \
	signoff run signoff/crg_rel17.toml -j 4 --only lock,design,bench,coverage,mutants >$(CI_LOG) 2>&1 & \
	signoff_pid=$$!; \
	echo "ci: flow through scan stitching"; \
	if $(CI_TREE_MAKE) stitch RUN=main; then \
		echo "ci: early sign-off of the placed database"; \
		$(MAKE) early RUN=main EARLY_CONFIG=signoff/crg_rel17.toml -o $(PROJECT_DIR)/build/flow/main/6_1_stitch.odb || status=1; \
		echo "ci: floorplan and scan chain check"; \
		$(CI_TREE_MAKE) check RUN=main || status=1; \
	else \
		status=1; \
	fi; \
	echo "ci: waiting for the sign-off of lock, design, bench, coverage and mutants"; \
	if wait $$signoff_pid; then signoff_status=0; else signoff_status=1; status=1; fi; \
	cat $(CI_LOG); \
	echo "ci: sign-off of lock, design, bench, coverage and mutants exit $$signoff_status"; \
	echo "ci: exit $$status"; \
	exit $$status

# Draw the placed design
# The picture shades 2 um bins by cell density in the colour of their unit and draws the SRAMs solid.
picture: $(RUN_DIR)/7_detail_place.odb
	ODB=$(RUN_DIR)/7_detail_place.odb OUT=$(RUN_DIR)/placement.txt $(OPENROAD) scripts/dump_placement.tcl
	python3 scripts/placement_picture.py $(RUN_DIR)/placement.txt runs/placement.png

# Draw the floorplan of a database
# The picture shades 2 um bins by unit and draws the SRAMs, the upper clock tree levels and the pins.
FLOORPLAN_ODB ?= $(RUN_DIR)/final.odb
floorplan_picture: $(FLOORPLAN_ODB)
	mkdir -p build
	ODB=$(FLOORPLAN_ODB) OUT=build/floorplan.txt $(OPENROAD) scripts/dump_floorplan.tcl
	python3 scripts/floorplan_picture.py build/floorplan.txt runs/floorplan.png

# Mark the spare cells on the floorplan
spares_picture: $(FLOORPLAN_ODB)
	mkdir -p build
	ODB=$(FLOORPLAN_ODB) OUT=build/floorplan.txt $(OPENROAD) scripts/dump_floorplan.tcl
	python3 scripts/floorplan_picture.py --spares spare_ build/floorplan.txt runs/spares.png

# Check design review case C10 in every bench run of the sign-off
c10:
	tests/c10/run.sh
