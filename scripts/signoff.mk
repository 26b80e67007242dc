# crg sign-off run

SIGNOFF_RUN ?= signoff
SIGNOFF_ECO_RUN = $(SIGNOFF_RUN)-rel17
SIGNOFF_OWN_STEPS := scan_shift scan_check four_state c10 subframe parser_replay clock_tree slvt_share \
	outline idle_power sweep carriers
SIGNOFF_LOG_DIR := build/signoff_$(SIGNOFF_RUN)
METRICS_OPENROAD := openroad -no_init -exit -threads $(THREADS)
REL16_MAKE = $(MAKE) --no-print-directory -C $(REL16_TREE)
REL17_MAKE = $(MAKE) --no-print-directory -C $(REL17_TREE)

.PHONY: signoff $(addprefix signoff_,checkout src flow eco signoff $(SIGNOFF_OWN_STEPS)) slvt_share outline idle_power \
	clock_power

# Build release 1.7 from its sources and sign it off
# The flow lays out release 1.6 from the tree of links in $(REL16_TREE), into
# build/flow/$(SIGNOFF_RUN), and the ECO of release 1.7 goes on that database into
# build/flow/$(SIGNOFF_RUN)-rel17. The sign-off, which peaks at about 17 GB, runs beside the
# project's checks, which run in the tree of release 1.7 on the ECO database and on the patched
# RTL, bench and cases. The sign-off keeps its output in a log under $(SIGNOFF_LOG_DIR) until it is
# collected. Every step runs even after a failure, and the run fails at the end.
signoff:
	@status=0; summary=""; \
	mkdir -p $(SIGNOFF_LOG_DIR); \
	step_line() { summary="$$summary$$(printf '\n  %-16s %s' $$1 $$2)"; }; \
	run_step() { \
		echo "signoff: step $$1 ($$(date +%H:%M:%S))"; \
		if $(MAKE) --no-print-directory signoff_$$1 SIGNOFF_RUN=$(SIGNOFF_RUN); then result=PASS; else result=FAIL; status=1; fi; \
		echo "signoff: step $$1 $$result ($$(date +%H:%M:%S))"; \
		step_line $$1 $$result; \
	}; \
	run_step checkout; \
	run_step src; \
	run_step flow; \
	run_step eco; \
	echo "signoff: step signoff in the background, log in $(SIGNOFF_LOG_DIR)/signoff.log ($$(date +%H:%M:%S))"; \
	$(MAKE) --no-print-directory signoff_signoff SIGNOFF_RUN=$(SIGNOFF_RUN) > $(SIGNOFF_LOG_DIR)/signoff.log 2>&1 & \
	signoff_pid=$$!; \
	for step in $(SIGNOFF_OWN_STEPS); do \
		run_step $$step; \
	done; \
	if wait $$signoff_pid; then result=PASS; else result=FAIL; status=1; fi; \
	cat $(SIGNOFF_LOG_DIR)/signoff.log; \
	echo "signoff: step signoff $$result ($$(date +%H:%M:%S))"; \
	step_line signoff $$result; \
	echo "signoff: run $(SIGNOFF_RUN) at commit $$(git rev-parse --short HEAD)$$summary"; \
	if [ $$status -eq 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL"; fi; \
	exit $$status

# Check that the run is of a commit
# Local edits and untracked files would enter the build without being recorded.
signoff_checkout:
	@echo "signoff: commit $$(git rev-parse HEAD)"
	@changes=$$(git status --porcelain); \
	if [ -n "$$changes" ]; then echo "$$changes" | head -20; echo "signoff: the checkout has local changes"; exit 1; fi

# Copy and patch the sources, and link the tree
signoff_src:
	$(MAKE) --no-print-directory rel16_src rel16_tree rel17_src rel17_tree

# Build to GDS from an empty run folder
signoff_flow:
	rm -rf $(PROJECT_DIR)/build/flow/$(SIGNOFF_RUN)
	$(REL16_MAKE) route RUN=$(SIGNOFF_RUN) THREADS=$(THREADS)

# Synthesize the RTL of release 1.7 and lay the ECO on the routed database
signoff_eco:
	rm -rf $(PROJECT_DIR)/build/flow/$(SIGNOFF_ECO_RUN) $(PROJECT_DIR)/build/flow/$(SIGNOFF_ECO_RUN)-synth
	$(MAKE) --no-print-directory rel17_synth rel17_eco REL17_RUN=$(SIGNOFF_RUN) THREADS=$(THREADS)

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv, for a layout whose
# figures are not recorded yet; the record check then judges the file that it wrote.
SIGNOFF_ARGS ?=

signoff_signoff:
	signoff run signoff/crg_rel17.toml -j $(THREADS) -D run=$(SIGNOFF_RUN) $(SIGNOFF_ARGS)

# Run the project's own checks in the tree
# Make is told that final.odb is up to date, so a step after a failed flow fails on the missing
# file instead of starting the flow again. The tree's make names the run folder under its own
# root, which is the real path of the tree, so that is the path that it is given.
OWN_RUN_DIR = $(realpath $(REL17_TREE))/build/flow/$(SIGNOFF_ECO_RUN)

signoff_scan_shift:
	$(REL17_MAKE) -o $(OWN_RUN_DIR)/final.odb scan_shift RUN=$(SIGNOFF_ECO_RUN) SCAN_ODB=$(OWN_RUN_DIR)/final.odb

# Hold the routed database to the floorplan and the scan chains, which the tree reordered
signoff_scan_check:
	$(REL17_MAKE) -o $(OWN_RUN_DIR)/6_1_stitch.odb check RUN=$(SIGNOFF_ECO_RUN) CHECK_ODB=$(OWN_RUN_DIR)/final.odb

signoff_four_state:
	cd $(REL17_TREE) && tests/four_state/run.sh

signoff_c10:
	cd $(REL17_TREE) && tests/c10/run.sh

signoff_subframe:
	cd $(REL17_TREE) && tests/subframe/run.sh

signoff_parser_replay:
	cd $(REL17_TREE) && tests/unit/parser_replay/run.sh

signoff_clock_tree:
	$(REL17_MAKE) -o $(OWN_RUN_DIR)/final.odb clock_tree_report RUN=$(SIGNOFF_ECO_RUN)

signoff_slvt_share:
	$(REL17_MAKE) slvt_share RUN=$(SIGNOFF_ECO_RUN)

signoff_outline:
	$(REL17_MAKE) outline RUN=$(SIGNOFF_ECO_RUN)

signoff_idle_power:
	$(REL17_MAKE) idle_power RUN=$(SIGNOFF_ECO_RUN)

signoff_sweep:
	$(MAKE) --no-print-directory rel17_sweep

signoff_carriers:
	$(MAKE) --no-print-directory rel17_carriers

# Targets that the sign-off command does not measure
# Both default to the routed database. Give SLVT_ODB or POWER_ODB to judge an earlier stage.
SLVT_ODB ?= $(RUN_DIR)/final.odb
POWER_ODB ?= $(RUN_DIR)/final.odb

slvt_share:
	mkdir -p $(RUN_DIR)/logs
	ODB=$(SLVT_ODB) $(METRICS_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(RUN_DIR)/logs/slvt_share.log

outline:
	mkdir -p $(RUN_DIR)/logs
	$(METRICS_OPENROAD) scripts/utilization_outline.tcl 2>&1 | tee $(RUN_DIR)/logs/utilization_outline.log

idle_power:
	mkdir -p $(RUN_DIR)/logs
	ODB=$(POWER_ODB) OUT=$(RUN_DIR)/power scripts/idle_power.sh 2>&1 | tee $(RUN_DIR)/logs/idle_power.log

# Clock power by segment, from the output folder of idle_power (not part of make signoff)
clock_power:
	mkdir -p $(RUN_DIR)/logs
	ODB=$(POWER_ODB) POWER_DIR=$(RUN_DIR)/power SAIF_SCOPE=crg_power_tb/bench/dut \
		$(METRICS_OPENROAD) scripts/clock_power.tcl 2>&1 | tee $(RUN_DIR)/logs/clock_power.log
