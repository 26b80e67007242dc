# crg release 1.7: an ECO on the database of release 1.6

REL17_RUN ?= rel16
REL17_SRC := build/rel17/src
REL17_TREE := build/rel17/tree
REL17_PATCHES := $(REL16_PATCHES) eco/1.7/rtl.patch eco/1.7/tests.patch
REL17_CARRIERS := $(NUM_CARRIERS)

# The ECO of a release 1.6 run R goes to R-rel17, and the synthesis of the patched RTL to
# R-rel17-synth. Both are named from the tree's run folder.
REL17_BASE_DIR = $(PROJECT_DIR)/build/flow/$(RUN)
REL17_DIR = $(PROJECT_DIR)/build/flow/$(RUN)-rel17
REL17_SYNTH_RUN = $(RUN)-rel17-synth

.PHONY: rel17_src rel17_tree rel17_synth rel17_eco rel17_views rel17_sweep rel17_carriers

rel17_src: $(REL17_SRC)/design.json
rel17_tree: $(REL17_TREE)/Makefile

# Copy the frozen sources, bench, model, constraints and flow, and apply the patches of releases
# 1.3 to 1.7 in turn
# The cases are written again by the patched model, and the paths of design.json move to the copy.
$(REL17_SRC)/design.json: $(RTL_FILES) design.json constraints/func.sdc constraints/shift.sdc \
		$(REL17_PATCHES) $(wildcard tb/* model/*.py flow/*)
	rm -rf $(REL17_SRC)
	mkdir -p $(REL17_SRC)/tests
	cp -r rtl tb model constraints flow $(REL17_SRC)/
	cp design.json $(REL17_SRC)/design.json
	for patch in $(REL17_PATCHES); do \
		if [ -s $$patch ]; then patch -d $(REL17_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	$(PYTHON) $(REL17_SRC)/model/make_cases.py --carriers $(REL17_CARRIERS) --out $(REL17_SRC)/tests/cases
	sed -i -e 's|"rtl/|"$(REL17_SRC)/rtl/|' -e 's|"tb/|"$(REL17_SRC)/tb/|' -e 's|"tb"|"$(REL17_SRC)/tb"|' \
		-e 's|"tests/cases"|"$(REL17_SRC)/tests/cases"|' -e 's|"constraints/|"$(REL17_SRC)/constraints/|' \
		-e 's|^\( *"+test=[^"]*\)"|\1 +cases=$(REL17_SRC)/tests/cases"|' $(REL17_SRC)/design.json
	! grep -n -E '"(rtl/|tb/|tb"|tests/cases"|constraints/)' $(REL17_SRC)/design.json

# Link a project tree onto the copy, as for release 1.6
$(REL17_TREE)/Makefile: | $(REL17_SRC)/design.json
	rm -rf $(REL17_TREE)
	mkdir -p build/flow $(REL17_TREE)/tests $(REL17_TREE)/build/rel17
	for name in rtl tb model constraints flow design.json; do ln -s ../src/$$name $(REL17_TREE)/$$name; done
	ln -s ../../src/tests/cases $(REL17_TREE)/tests/cases
	ln -s ../../../src $(REL17_TREE)/build/rel17/src
	ln -s $(PROJECT_DIR)/build/flow $(REL17_TREE)/build/flow
	for name in Makefile models scripts eco release signoff doc runs; do ln -s $(PROJECT_DIR)/$$name $(REL17_TREE)/$$name; done
	for name in $$(ls tests); do [ -e $(REL17_TREE)/tests/$$name ] || ln -s $(PROJECT_DIR)/tests/$$name $(REL17_TREE)/tests/$$name; done

# Synthesize the patched RTL with the flow of release 1.6, for the sign-off's equivalence
rel17_synth: | $(REL17_TREE)/Makefile
	$(MAKE) --no-print-directory -C $(REL17_TREE) synth RUN=$(REL17_RUN)-rel17-synth THREADS=$(THREADS)

# Lay the ECO on a routed run of release 1.6
# The stages run in the tree, where the flow's scripts are those of release 1.6. The release's
# final.odb is marked up to date under the real path of the tree, because its own rule would lay
# the patched RTL out again from synthesis.
rel17_eco: | $(REL17_TREE)/Makefile
	base=$$(realpath $(REL17_TREE))/build/flow/$(REL17_RUN)/final.odb; \
	test -f $$base || { echo "rel17_eco: no $$base"; exit 1; }; \
	$(MAKE) --no-print-directory -C $(REL17_TREE) rel17_eco_layout RUN=$(REL17_RUN) THREADS=$(THREADS) -o $$base

.PHONY: rel17_eco_layout
rel17_eco_layout: $(REL17_DIR)/final.gds

# Rewire two spare gates in the released database
# The folder takes links to the release's earlier stages and its chain list, which the
# project's checks read.
$(REL17_DIR)/1_patched.odb: $(REL17_BASE_DIR)/final.odb eco/1.7/patch.tcl $(STAGE_DEPS)
	rm -rf $(REL17_DIR)
	mkdir -p $(REL17_DIR)/logs $(REL17_DIR)/reports
	for stage in 2_floorplan 3_scan 6_1_stitch; do ln -s ../$(RUN)/$$stage.odb $(REL17_DIR)/$$stage.odb; done
	cp $(REL17_BASE_DIR)/reports/scan_chains.txt $(REL17_DIR)/reports/
	RUN_DIR=$(REL17_BASE_DIR) ECO_DIR=$(REL17_DIR) $(OPENROAD) eco/1.7/patch.tcl 2>&1 | tee $(REL17_DIR)/logs/1_patched.log

# The router's result depends on its thread count, so the rounds run at a fixed count
REL17_ROUTE_THREADS := 8

# Route the changed nets with every other wire held, by the method of release 1.4
$(REL17_DIR)/2_routed.odb: $(REL17_DIR)/1_patched.odb eco/1.4/route.py eco/1.4/drc.tcl
	rm -f $(REL17_DIR)/keepouts.txt $(REL17_DIR)/keepouts_last.txt $(REL17_DIR)/unsettled.txt $(REL17_DIR)/last_routes.txt $(REL17_DIR)/logs/2_routed.log
	for round in 1 2 3 4 5 6 7 8; do \
		echo "eco: routing round $$round" | tee -a $(REL17_DIR)/logs/2_routed.log; \
		ECO_DIR=$(REL17_DIR) THREADS=$(REL17_ROUTE_THREADS) openroad -python -no_init -exit eco/1.4/route.py 2>&1 | tee -a $(REL17_DIR)/logs/2_routed.log || exit 1; \
		ECO_DIR=$(REL17_DIR) DRC_STEP=eco $(OPENROAD) eco/1.4/drc.tcl 2>&1 | tee -a $(REL17_DIR)/logs/2_routed.log || exit 1; \
		RUN_DIR=$(REL17_BASE_DIR) ECO_DIR=$(REL17_DIR) DRC_STEP=start $(OPENROAD) eco/1.4/drc.tcl 2>&1 | tee -a $(REL17_DIR)/logs/2_routed.log || exit 1; \
		if ECO_DIR=$(REL17_DIR) DRC_STEP=compare tclsh eco/1.4/drc.tcl 2>&1 | tee -a $(REL17_DIR)/logs/2_routed.log; then exit 0; fi; \
	done; \
	rm -f $@; \
	exit 1

# Check, write and extract the database
$(REL17_DIR)/final.odb: $(REL17_DIR)/2_routed.odb eco/final.tcl $(STAGE_DEPS)
	RUN_DIR=$(REL17_DIR) $(OPENROAD) eco/final.tcl 2>&1 | tee $(REL17_DIR)/logs/11_final.log

$(REL17_DIR)/final.gds: $(REL17_DIR)/final.odb flow/gds.sh
	flow/gds.sh $(REL17_DIR) 2>&1 | tee $(REL17_DIR)/logs/12_gds.log

# Write and check the hand-off views of the ECO run in the tree
rel17_views: | $(REL17_TREE)/Makefile
	run_dir=$$(realpath $(REL17_TREE))/build/flow/$(REL17_RUN)-rel17; \
	test -f $$run_dir/final.odb -a -f $$run_dir/final.gds || { echo "rel17_views: no final.odb and final.gds in $$run_dir"; exit 1; }; \
	$(MAKE) --no-print-directory -C $(REL17_TREE) -j3 views views_check RUN=$(REL17_RUN)-rel17 THREADS=$(THREADS) \
		-o $$run_dir/final.odb -o $$run_dir/final.gds

# Play seeds 1 to 40 of the seeded bench runs on the copy
rel17_sweep: rel17_src
	JOBS=$(THREADS) eco/1.4/sweep.sh $(REL17_SRC) build/rel17/sweep

# Play the six-carrier runs in the tree
rel17_carriers: | $(REL17_TREE)/Makefile
	cd $(REL17_TREE) && THREADS=$(THREADS) tests/six_carriers/run.sh

# Draw the spares, the patch wires and the cells that they join, and list the spares taken
.PHONY: rel17_picture rel17_spares
rel17_picture:
	mkdir -p build/rel17
	ODB=build/flow/$(REL17_RUN)-rel17/final.odb NETS=build/flow/$(REL17_RUN)-rel17/changed_nets.txt \
		OUT=build/rel17/picture.txt $(OPENROAD) scripts/eco_dump.tcl
	python3 scripts/eco_picture.py build/rel17/picture.txt runs/eco3.png

rel17_spares:
	ODB=build/flow/$(REL17_RUN)-rel17/final.odb NETS=build/flow/$(REL17_RUN)-rel17/changed_nets.txt \
		OUT=runs/eco3-spares.rst $(OPENROAD) scripts/eco_spares.tcl
