# crg release 1.6: release 1.5 with the mends of its hand-over, window read and replay faults

REL16_RUN ?= rel16
REL16_SRC := build/rel16/src
REL16_TREE := build/rel16/tree
REL16_PATCHES := $(REL15_PATCHES) release/1.6/rtl.patch release/1.6/tests.patch release/1.6/flow.patch
REL16_CARRIERS := $(NUM_CARRIERS)

.PHONY: rel16_src rel16_tree rel16_place rel16_route rel16_views rel16_sweep rel16_carriers

rel16_src: $(REL16_SRC)/design.json
rel16_tree: $(REL16_TREE)/Makefile

# Copy the frozen sources, bench, model, constraints and flow, and apply the patches of releases
# 1.3 to 1.6 in turn
# The cases are written again by the patched model, and the paths of design.json move to the copy.
$(REL16_SRC)/design.json: $(RTL_FILES) design.json constraints/func.sdc constraints/shift.sdc \
		$(REL16_PATCHES) $(wildcard tb/* model/*.py flow/*)
	rm -rf $(REL16_SRC)
	mkdir -p $(REL16_SRC)/tests
	cp -r rtl tb model constraints flow $(REL16_SRC)/
	cp design.json $(REL16_SRC)/design.json
	for patch in $(REL16_PATCHES); do \
		patch -d $(REL16_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) $(REL16_SRC)/model/make_cases.py --carriers $(REL16_CARRIERS) --out $(REL16_SRC)/tests/cases
	sed -i -e 's|"rtl/|"$(REL16_SRC)/rtl/|' -e 's|"tb/|"$(REL16_SRC)/tb/|' -e 's|"tb"|"$(REL16_SRC)/tb"|' \
		-e 's|"tests/cases"|"$(REL16_SRC)/tests/cases"|' -e 's|"constraints/|"$(REL16_SRC)/constraints/|' \
		-e 's|^\( *"+test=[^"]*\)"|\1 +cases=$(REL16_SRC)/tests/cases"|' $(REL16_SRC)/design.json
	! grep -n -E '"(rtl/|tb/|tb"|tests/cases"|constraints/)' $(REL16_SRC)/design.json

# Link a project tree onto the copy
# The flow reads its scripts, RTL and constraints under the project root that it is given, so the
# patched flow runs from this tree on the patched copy, with every other script of the project.
# Its build folder is the project's, so the run folders sit beside the others, and the copy is
# linked under its own path for the run list of design.json. The links name the copy's folders,
# so the tree is made once and a run in it is never pulled from under its feet when the copy is
# written again.
$(REL16_TREE)/Makefile: | $(REL16_SRC)/design.json
	rm -rf $(REL16_TREE)
	mkdir -p build/flow $(REL16_TREE)/tests $(REL16_TREE)/build/rel16
	for name in rtl tb model constraints flow design.json; do ln -s ../src/$$name $(REL16_TREE)/$$name; done
	ln -s ../../src/tests/cases $(REL16_TREE)/tests/cases
	ln -s ../../../src $(REL16_TREE)/build/rel16/src
	ln -s $(PROJECT_DIR)/build/flow $(REL16_TREE)/build/flow
	for name in Makefile models scripts eco release signoff doc runs; do ln -s $(PROJECT_DIR)/$$name $(REL16_TREE)/$$name; done
	for name in $$(ls tests); do [ -e $(REL16_TREE)/tests/$$name ] || ln -s $(PROJECT_DIR)/tests/$$name $(REL16_TREE)/tests/$$name; done

# Run the flow of the project on the copy
rel16_place: | $(REL16_TREE)/Makefile
	$(MAKE) --no-print-directory -C $(REL16_TREE) place RUN=$(REL16_RUN) THREADS=$(THREADS)

rel16_route: | $(REL16_TREE)/Makefile
	$(MAKE) --no-print-directory -C $(REL16_TREE) route RUN=$(REL16_RUN) THREADS=$(THREADS)

# Write and check the hand-off views of a routed run in the tree
# The tree's make names the run folder under the real path of the tree, so final.odb and
# final.gds are marked up to date under that path: with any other path make would build the run
# again from synthesis.
rel16_views: | $(REL16_TREE)/Makefile
	run_dir=$$(realpath $(REL16_TREE))/build/flow/$(REL16_RUN); \
	test -f $$run_dir/final.odb -a -f $$run_dir/final.gds || { echo "rel16_views: no final.odb and final.gds in $$run_dir"; exit 1; }; \
	$(MAKE) --no-print-directory -C $(REL16_TREE) -j3 views views_check RUN=$(REL16_RUN) THREADS=$(THREADS) \
		-o $$run_dir/final.odb -o $$run_dir/final.gds

# Play seeds 1 to 40 of the seeded bench runs on the copy
rel16_sweep: rel16_src
	JOBS=$(THREADS) eco/1.4/sweep.sh $(REL16_SRC) build/rel16/sweep

# Play the six-carrier runs in the tree
rel16_carriers: | $(REL16_TREE)/Makefile
	cd $(REL16_TREE) && THREADS=$(THREADS) tests/six_carriers/run.sh
