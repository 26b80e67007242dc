# crg bench of release 1.4

ECO2_SWEEP_RTL ?=
ECO2_SWEEP_DIR ?= build/eco2/sweep

.PHONY: eco2_sweep

# Play seeds 1 to 40 of the seeded bench runs of the release 1.4 copy
# ECO2_SWEEP_RTL names another RTL folder, for example build/eco/src/rtl for release 1.3.
eco2_sweep: eco2_src
	JOBS=$(THREADS) eco/1.4/sweep.sh build/eco2/src $(ECO2_SWEEP_DIR) $(ECO2_SWEEP_RTL)
