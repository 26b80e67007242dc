# Scan shift simulation
# SCAN_ODB picks the database, the stitched one by default and the routed one once it exists.

SCAN_ODB ?= $(RUN_DIR)/6_1_stitch.odb

.PHONY: scan_shift

scan_shift: $(SCAN_ODB)
	SCAN_ODB=$(SCAN_ODB) tests/scan/run.sh
