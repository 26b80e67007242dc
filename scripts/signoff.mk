# crg sign-off run

SIGNOFF_RUN ?= signoff
SIGNOFF_ECO_RUN := $(SIGNOFF_RUN)-eco
SIGNOFF_ECO2_RUN := $(SIGNOFF_RUN)-eco2
SIGNOFF_OWN_STEPS := scan_shift scan_check four_state c10 subframe clock_tree slvt_share outline \
	idle_power eco_sweep eco2_sweep eco_gate_seeds eco2_gate_seeds eco_timing eco2_timing
SIGNOFF_LOG_DIR := build/signoff_$(SIGNOFF_RUN)
METRICS_OPENROAD := openroad -no_init -exit -threads $(THREADS)

.PHONY: signoff $(addprefix signoff_,checkout flow synth eco_layout eco2_layout signoff eco_signoff eco2_signoff \
	$(SIGNOFF_OWN_STEPS)) slvt_share outline idle_power clock_power

# Rebuild release 1.2, apply the ECOs of releases 1.3 and 1.4, and sign off all three
# Each sign-off peaks at about 17 GB, and two of them side by side did not fit in 47 GB (run
# signoff14: the kernel's out-of-memory killer ended one 6 minutes in), so the sign-offs run one
# at a time. The order is: the flow, with both patched syntheses beside it; the sign-off of
# release 1.2 beside the ECO of release 1.3 and then that of release 1.4; the sign-off of
# release 1.3 once that of release 1.2 has ended, beside the rest of the ECO of release 1.4;
# and the sign-off of release 1.4 once both have ended, beside the project's checks. A
# background step keeps its output in a log under $(SIGNOFF_LOG_DIR) until it is collected.
# Every step runs even after a failure, and the run fails at the end. The project's checks run
# with RUN set to the folder of release 1.4.
signoff:
	@status=0; summary=""; \
	mkdir -p $(SIGNOFF_LOG_DIR); \
	step_line() { summary="$$summary$$(printf '\n  %-16s %s' $$1 $$2)"; }; \
	run_step() { \
		echo "signoff: step $$1 ($$(date +%H:%M:%S))"; \
		if $(MAKE) --no-print-directory signoff_$$1 RUN=$$2 SIGNOFF_RUN=$(SIGNOFF_RUN); then result=PASS; else result=FAIL; status=1; fi; \
		echo "signoff: step $$1 $$result ($$(date +%H:%M:%S))"; \
		step_line $$1 $$result; \
	}; \
	start_step() { \
		echo "signoff: step $$1 in the background, log in $(SIGNOFF_LOG_DIR)/$$1.log ($$(date +%H:%M:%S))"; \
		$(MAKE) --no-print-directory signoff_$$1 RUN=$$2 SIGNOFF_RUN=$(SIGNOFF_RUN) > $(SIGNOFF_LOG_DIR)/$$1.log 2>&1 & \
	}; \
	collect_step() { \
		if wait $$2; then result=PASS; else result=FAIL; status=1; fi; \
		cat $(SIGNOFF_LOG_DIR)/$$1.log; \
		echo "signoff: step $$1 $$result ($$(date +%H:%M:%S))"; \
		step_line $$1 $$result; \
	}; \
	run_step checkout $(SIGNOFF_RUN); \
	start_step synth $(SIGNOFF_RUN); synth_pid=$$!; \
	run_step flow $(SIGNOFF_RUN); \
	collect_step synth $$synth_pid; \
	start_step signoff $(SIGNOFF_RUN); first_pid=$$!; \
	run_step eco_layout $(SIGNOFF_RUN); \
	start_step eco2_layout $(SIGNOFF_RUN); layout_pid=$$!; \
	collect_step signoff $$first_pid; \
	start_step eco_signoff $(SIGNOFF_RUN); first_pid=$$!; \
	collect_step eco2_layout $$layout_pid; \
	collect_step eco_signoff $$first_pid; \
	start_step eco2_signoff $(SIGNOFF_RUN); first_pid=$$!; \
	for step in $(SIGNOFF_OWN_STEPS); do \
		run_step $$step $(SIGNOFF_ECO2_RUN); \
	done; \
	collect_step eco2_signoff $$first_pid; \
	echo "signoff: run $(SIGNOFF_RUN) at commit $$(git rev-parse --short HEAD)$$summary"; \
	if [ $$status -eq 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL"; fi; \
	exit $$status

# Check that the run is of a commit
# Local edits and untracked files would enter the build without being recorded.
signoff_checkout:
	@echo "signoff: commit $$(git rev-parse HEAD)"
	@changes=$$(git status --porcelain); \
	if [ -n "$$changes" ]; then echo "$$changes" | head -20; echo "signoff: the checkout has local changes"; exit 1; fi

# Build to GDS from an empty run folder
signoff_flow:
	rm -rf $(PROJECT_DIR)/build/flow/$(SIGNOFF_RUN)
	$(MAKE) --no-print-directory route RUN=$(SIGNOFF_RUN) THREADS=$(THREADS)

# Synthesize both patched copies, beside the flow
signoff_synth:
	$(MAKE) --no-print-directory eco_synth eco_tree eco2_synth eco2_tree RUN=$(RUN)

# Sign off the rebuilt release 1.2 against its recorded figures
signoff_signoff:
	signoff run signoff/crg.toml -j $(THREADS) -D run=$(RUN)

# Apply the ECO of release 1.3 to the rebuilt database
signoff_eco_layout:
	$(MAKE) --no-print-directory -o $(RUN_DIR)/final.odb -o $(ECO_SYNTH_DIR)/1_2_yosys.v eco_layout RUN=$(RUN)

# Sign off release 1.3 against its recorded figures
signoff_eco_signoff:
	signoff run signoff/crg_eco.toml -j $(THREADS) -D run=$(SIGNOFF_RUN)

# Apply the ECO of release 1.4 to the database of release 1.3
signoff_eco2_layout:
	$(MAKE) --no-print-directory -o $(RUN_DIR)/final.odb -o $(ECO_DIR)/final.odb eco2_layout RUN=$(RUN)

# Sign off release 1.4 against its recorded figures
signoff_eco2_signoff:
	signoff run signoff/crg_eco2.toml -j $(THREADS) -D run=$(SIGNOFF_RUN)

# Sweep the seeds of both ECOs' failing cases on the RTL of release 1.4, and play them on its netlist
signoff_eco_sweep:
	$(MAKE) --no-print-directory eco_sweep RUN=$(SIGNOFF_RUN)

signoff_eco2_sweep:
	$(MAKE) --no-print-directory eco2_sweep RUN=$(SIGNOFF_RUN)

signoff_eco_gate_seeds:
	$(MAKE) --no-print-directory -o $(PROJECT_DIR)/build/flow/$(SIGNOFF_RUN)-eco/final.odb eco_gate_seeds RUN=$(SIGNOFF_RUN)

signoff_eco2_gate_seeds:
	$(MAKE) --no-print-directory -o $(PROJECT_DIR)/build/flow/$(SIGNOFF_RUN)-eco2/final.odb eco2_gate_seeds RUN=$(SIGNOFF_RUN)

# Time the changed paths of both ECOs before and after
signoff_eco_timing:
	$(MAKE) --no-print-directory -o $(PROJECT_DIR)/build/flow/$(SIGNOFF_RUN)-eco/final.odb \
		-o $(PROJECT_DIR)/build/flow/$(SIGNOFF_RUN)/final.odb eco_timing RUN=$(SIGNOFF_RUN)

signoff_eco2_timing:
	$(MAKE) --no-print-directory -o $(PROJECT_DIR)/build/flow/$(SIGNOFF_RUN)-eco2/final.odb \
		-o $(PROJECT_DIR)/build/flow/$(SIGNOFF_RUN)-eco/final.odb eco2_timing RUN=$(SIGNOFF_RUN)

# Run the project's own checks on the routed database
# Make is told that final.odb is up to date, so a step after a failed flow fails on the missing
# file instead of starting the flow again.
signoff_scan_shift:
	$(MAKE) --no-print-directory -o $(RUN_DIR)/final.odb scan_shift RUN=$(RUN) SCAN_ODB=$(RUN_DIR)/final.odb

# Hold the routed database to the floorplan and the scan chains, which the tree reordered
signoff_scan_check:
	$(MAKE) --no-print-directory -o $(RUN_DIR)/6_1_stitch.odb check RUN=$(RUN) CHECK_ODB=$(RUN_DIR)/final.odb

# Run the RTL checks on the RTL of release 1.4, from its tree
signoff_four_state:
	$(ECO2_TREE)/tests/four_state/run.sh

signoff_c10:
	$(ECO2_TREE)/tests/c10/run.sh

signoff_subframe:
	$(ECO2_TREE)/tests/subframe/run.sh

signoff_clock_tree:
	$(MAKE) --no-print-directory -o $(RUN_DIR)/final.odb clock_tree_report RUN=$(RUN)

signoff_slvt_share: slvt_share

signoff_outline: outline

signoff_idle_power: idle_power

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
