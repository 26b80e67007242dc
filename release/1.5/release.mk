# crg release 1.5: the patched RTL laid out again

REL15_RUN ?= rel15
REL15_SRC := build/rel15/src
REL15_TREE := build/rel15/tree
REL15_PATCHES := eco/rtl.patch eco/tests.patch eco/1.4/rtl.patch eco/1.4/tests.patch \
	release/1.5/rtl.patch release/1.5/tests.patch release/1.5/constraints.patch release/1.5/flow.patch
REL15_CARRIERS := $(NUM_CARRIERS)

.PHONY: rel15_src rel15_tree rel15_place rel15_route rel15_views

rel15_src: $(REL15_SRC)/design.json
rel15_tree: $(REL15_TREE)/Makefile

# Copy the frozen sources, bench, model, constraints and flow, and apply the patches of releases
# 1.3, 1.4 and 1.5 in turn
# The cases are written again by the patched model, and the paths of design.json move to the copy.
$(REL15_SRC)/design.json: $(RTL_FILES) design.json constraints/func.sdc constraints/shift.sdc \
		$(REL15_PATCHES) $(wildcard tb/* model/*.py flow/*)
	rm -rf $(REL15_SRC)
	mkdir -p $(REL15_SRC)/tests
	cp -r rtl tb model constraints flow $(REL15_SRC)/
	cp design.json $(REL15_SRC)/design.json
	for patch in $(REL15_PATCHES); do \
		patch -d $(REL15_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) $(REL15_SRC)/model/make_cases.py --carriers $(REL15_CARRIERS) --out $(REL15_SRC)/tests/cases
	sed -i -e 's|"rtl/|"$(REL15_SRC)/rtl/|' -e 's|"tb/|"$(REL15_SRC)/tb/|' -e 's|"tb"|"$(REL15_SRC)/tb"|' \
		-e 's|"tests/cases"|"$(REL15_SRC)/tests/cases"|' -e 's|"constraints/|"$(REL15_SRC)/constraints/|' \
		-e 's|^\( *"+test=[^"]*\)"|\1 +cases=$(REL15_SRC)/tests/cases"|' $(REL15_SRC)/design.json
	! grep -n -E '"(rtl/|tb/|tb"|tests/cases"|constraints/)' $(REL15_SRC)/design.json

# Link a project tree onto the copy
# The flow reads its scripts, RTL and constraints under the project root that it is given, so the
# patched flow runs from this tree on the patched copy, with every other script of the project.
# Its build folder is the
# project's, so the run folders sit beside the others, and the copy is linked under its own path
# for the run list of design.json. The links name the copy's folders, so the tree is made once and
# a run in it is never pulled from under its feet when the copy is written again.
$(REL15_TREE)/Makefile: | $(REL15_SRC)/design.json
	rm -rf $(REL15_TREE)
	mkdir -p build/flow $(REL15_TREE)/tests $(REL15_TREE)/build/rel15
	for name in rtl tb model constraints flow design.json; do ln -s ../src/$$name $(REL15_TREE)/$$name; done
	ln -s ../../src/tests/cases $(REL15_TREE)/tests/cases
	ln -s ../../../src $(REL15_TREE)/build/rel15/src
	ln -s $(PROJECT_DIR)/build/flow $(REL15_TREE)/build/flow
	for name in Makefile models scripts eco release signoff doc runs; do ln -s $(PROJECT_DIR)/$$name $(REL15_TREE)/$$name; done
	for name in $$(ls tests); do [ -e $(REL15_TREE)/tests/$$name ] || ln -s $(PROJECT_DIR)/tests/$$name $(REL15_TREE)/tests/$$name; done

# Run the flow of the project on the copy
rel15_place: | $(REL15_TREE)/Makefile
	$(MAKE) --no-print-directory -C $(REL15_TREE) place RUN=$(REL15_RUN) THREADS=$(THREADS)

rel15_route: | $(REL15_TREE)/Makefile
	$(MAKE) --no-print-directory -C $(REL15_TREE) route RUN=$(REL15_RUN) THREADS=$(THREADS)

# Write and check the hand-off views of a routed run in the tree
# The tree's make names the run folder under the real path of the tree, so final.odb and
# final.gds are marked up to date under that path: with any other path make would build the run
# again from synthesis.
rel15_views: | $(REL15_TREE)/Makefile
	run_dir=$$(realpath $(REL15_TREE))/build/flow/$(REL15_RUN); \
	test -f $$run_dir/final.odb -a -f $$run_dir/final.gds || { echo "rel15_views: no final.odb and final.gds in $$run_dir"; exit 1; }; \
	$(MAKE) --no-print-directory -C $(REL15_TREE) -j3 views views_check RUN=$(REL15_RUN) THREADS=$(THREADS) \
		-o $$run_dir/final.odb -o $$run_dir/final.gds

# Play seeds 1 to 40 of the seeded bench runs on the copy
rel15_sweep: rel15_src
	JOBS=$(THREADS) eco/1.4/sweep.sh $(REL15_SRC) build/rel15/sweep

# Play the six-carrier runs in the tree
.PHONY: rel15_sweep rel15_carriers
rel15_carriers: | $(REL15_TREE)/Makefile
	cd $(REL15_TREE) && THREADS=$(THREADS) tests/six_carriers/run.sh
