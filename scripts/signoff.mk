# crg sign-off run

SIGNOFF_RUN ?= signoff
SIGNOFF_STEPS := checkout flow signoff scan_shift scan_check four_state c10 subframe clock_tree slvt_share outline idle_power
METRICS_OPENROAD := openroad -no_init -exit -threads $(THREADS)

.PHONY: signoff $(addprefix signoff_,$(SIGNOFF_STEPS)) slvt_share outline idle_power clock_power

# Run every step even after a failure, and fail at the end
# Each step runs with RUN set to the sign-off folder, which the flow step empties first, so no
# step reads a stage of an older run.
signoff:
	@status=0; summary=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: step $$step"; \
		if $(MAKE) --no-print-directory signoff_$$step RUN=$(SIGNOFF_RUN); then result=PASS; else result=FAIL; status=1; fi; \
		echo "signoff: step $$step $$result"; \
		summary="$$summary$$(printf '\n  %-12s %s' $$step $$result)"; \
	done; \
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

# Run the sign-off of record
signoff_signoff:
	signoff run signoff/crg.toml -j $(THREADS) -D run=$(RUN) --record

# Run the project's own checks on the routed database
# Make is told that final.odb is up to date, so a step after a failed flow fails on the missing
# file instead of starting the flow again.
signoff_scan_shift:
	$(MAKE) --no-print-directory -o $(RUN_DIR)/final.odb scan_shift RUN=$(RUN) SCAN_ODB=$(RUN_DIR)/final.odb

# Hold the routed database to the floorplan and the scan chains, which the tree reordered
signoff_scan_check:
	$(MAKE) --no-print-directory -o $(RUN_DIR)/6_1_stitch.odb check RUN=$(RUN) CHECK_ODB=$(RUN_DIR)/final.odb

signoff_four_state:
	tests/four_state/run.sh

signoff_c10:
	tests/c10/run.sh

signoff_subframe:
	tests/subframe/run.sh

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
