# crg ECO of release 1.4 on the database of release 1.3

ECO2_RUN ?= $(RUN)-eco2
ECO2_DIR := $(PROJECT_DIR)/build/flow/$(ECO2_RUN)
ECO2_SYNTH_RUN := $(RUN)-eco2-synth
ECO2_SYNTH_DIR := $(PROJECT_DIR)/build/flow/$(ECO2_SYNTH_RUN)
ECO2_SRC := build/eco2/src
ECO2_TREE := build/eco2/tree
ECO2_PATCHES := eco/1.4/rtl.patch eco/1.4/tests.patch
ECO2_CARRIERS := $(NUM_CARRIERS)

.PHONY: eco2_src eco2_tree eco2_synth

eco2_src: $(ECO2_SRC)/design.json
eco2_tree: $(ECO2_TREE)/rtl

# Copy the frozen sources, the bench and the model, and apply the patches of release 1.3 and then
# those of release 1.4
# The cases are written again by the patched model. The run list's paths, and the case folder
# of every run, move to the copy after the patches.
$(ECO2_SRC)/design.json: $(RTL_FILES) design.json $(ECO_PATCHES) $(ECO2_PATCHES) $(wildcard tb/* model/*.py)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model $(ECO2_SRC)/
	cp design.json $(ECO2_SRC)/design.json
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
		if [ -s $$patch ]; then patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	$(PYTHON) $(ECO2_SRC)/model/make_cases.py --carriers $(ECO2_CARRIERS) --out $(ECO2_SRC)/tests/cases
	sed -i -e 's|"rtl/|"$(ECO2_SRC)/rtl/|' -e 's|"tb/|"$(ECO2_SRC)/tb/|' -e 's|"tb"|"$(ECO2_SRC)/tb"|' \
		-e 's|"tests/cases"|"$(ECO2_SRC)/tests/cases"|' \
		-e 's|^\( *"+test=[^"]*\)"|\1 +cases=$(ECO2_SRC)/tests/cases"|' $(ECO2_SRC)/design.json
	! grep -n -E '"(rtl/|tb/|tb"|tests/cases")' $(ECO2_SRC)/design.json

# Link a project tree onto the copy
# The project's RTL checks read rtl/ under the root that their own path gives, so they run
# from this tree on the patched RTL, with the patched bench and cases, and so do the scripts of
# release 1.3 that take the bench from the root of their own tree. The run list of the patched
# design.json names its cases from the project root (build/eco2/src/tests/cases), so the tree
# links that path too, for the checks that play the run list from the tree (C10).
$(ECO2_TREE)/rtl: $(ECO2_SRC)/design.json
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)/build $(ECO2_TREE)/tests
	for name in rtl design.json tb model; do ln -s ../src/$$name $(ECO2_TREE)/$$name; done
	ln -s ../../src/tests/cases $(ECO2_TREE)/tests/cases
	mkdir -p $(ECO2_TREE)/build/eco2
	ln -s ../../../src $(ECO2_TREE)/build/eco2/src
	for name in models scripts flow constraints eco; do ln -s $(PROJECT_DIR)/$$name $(ECO2_TREE)/$$name; done
	for name in $$(ls tests); do [ -e $(ECO2_TREE)/tests/$$name ] || ln -s $(PROJECT_DIR)/tests/$$name $(ECO2_TREE)/tests/$$name; done

# Synthesize the patched RTL with the frozen script
eco2_synth: $(ECO2_SYNTH_DIR)/1_2_yosys.v

$(ECO2_SYNTH_DIR)/1_2_yosys.v: $(ECO2_SRC)/design.json flow/synth.tcl flow/config.mk constraints/func.sdc
	$(MAKE) --no-print-directory synth RUN=$(ECO2_SYNTH_RUN) RTL_FILES="$$(ls $(ECO2_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# Rewire the spares in the database of release 1.3
# The folder takes links to release 1.2's earlier stages and its chain list, which the
# project's checks read.
.PHONY: eco2_layout
eco2_layout: $(ECO2_DIR)/final.gds

$(ECO2_DIR)/1_patched.odb: $(ECO_DIR)/final.odb eco/1.4/patch.tcl $(STAGE_DEPS)
	rm -rf $(ECO2_DIR)
	mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	for stage in 2_floorplan 3_scan 6_1_stitch; do ln -s ../$(RUN)/$$stage.odb $(ECO2_DIR)/$$stage.odb; done
	cp $(RUN_DIR)/reports/scan_chains.txt $(ECO2_DIR)/reports/
	RUN_DIR=$(ECO_DIR) ECO_DIR=$(ECO2_DIR) $(OPENROAD) eco/1.4/patch.tcl 2>&1 | tee $(ECO2_DIR)/logs/1_patched.log

# The router's result depends on its thread count, so the rounds run at the count of the trials
ECO2_ROUTE_THREADS := 8

# Route the changed nets with every other wire held, as in release 1.3, and check them in place
# The router checks no corner spacing against held wiring, so each corner that the check finds
# on a changed net becomes a keep-out, and the nets that it names are routed again while the
# others keep their wires, eight rounds at most.
$(ECO2_DIR)/2_routed.odb: $(ECO2_DIR)/1_patched.odb eco/1.4/route.py eco/1.4/drc.tcl
	rm -f $(ECO2_DIR)/keepouts.txt $(ECO2_DIR)/keepouts_last.txt $(ECO2_DIR)/unsettled.txt $(ECO2_DIR)/last_routes.txt $(ECO2_DIR)/logs/2_routed.log
	for round in 1 2 3 4 5 6 7 8; do \
		echo "eco: routing round $$round" | tee -a $(ECO2_DIR)/logs/2_routed.log; \
		ECO_DIR=$(ECO2_DIR) THREADS=$(ECO2_ROUTE_THREADS) openroad -python -no_init -exit eco/1.4/route.py 2>&1 | tee -a $(ECO2_DIR)/logs/2_routed.log || exit 1; \
		ECO_DIR=$(ECO2_DIR) DRC_STEP=eco $(OPENROAD) eco/1.4/drc.tcl 2>&1 | tee -a $(ECO2_DIR)/logs/2_routed.log || exit 1; \
		RUN_DIR=$(ECO_DIR) ECO_DIR=$(ECO2_DIR) DRC_STEP=start $(OPENROAD) eco/1.4/drc.tcl 2>&1 | tee -a $(ECO2_DIR)/logs/2_routed.log || exit 1; \
		if ECO_DIR=$(ECO2_DIR) DRC_STEP=compare tclsh eco/1.4/drc.tcl 2>&1 | tee -a $(ECO2_DIR)/logs/2_routed.log; then exit 0; fi; \
	done; \
	rm -f $@; \
	exit 1

# Check, write and extract the database
$(ECO2_DIR)/final.odb: $(ECO2_DIR)/2_routed.odb eco/final.tcl $(STAGE_DEPS)
	RUN_DIR=$(ECO2_DIR) $(OPENROAD) eco/final.tcl 2>&1 | tee $(ECO2_DIR)/logs/11_final.log

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.odb flow/gds.sh
	flow/gds.sh $(ECO2_DIR) 2>&1 | tee $(ECO2_DIR)/logs/12_gds.log

# Time the changed paths before and after at SS and FF
# The pins are the D of each changed register and the clear inputs of the starved_cycles D
# gates, which both databases have.
ECO2_PINS := u_mapper.u_window_read.sect_error$$_SDFF_PP0_/D _088393_/C _088391_/A _088387_/B _088382_/B _115804_/B \
	u_mapper.u_strobe.release_count\[0\]$$_SDFFE_PP0P_/D u_mapper.u_strobe.release_count\[1\]$$_SDFFE_PP0P_/D \
	u_mapper.u_out_fifo.starved_late$$_SDFF_PP0_/D
.PHONY: eco2_timing eco2_gate_seeds eco2_picture eco2_spares
eco2_timing: $(ECO2_DIR)/final.odb
	status=0; \
	for corner in SS FF; do \
		for side in release eco; do \
			if [ $$side = release ]; then dir=$(ECO_DIR); else dir=$(ECO2_DIR); fi; \
			RUN_DIR=$$dir ECO_DIR=$(ECO2_DIR) CORNER=$$corner ECO_PINS='$(ECO2_PINS)' ECO_SIDE=$$side \
				$(OPENROAD) eco/timing.tcl > $(ECO2_DIR)/reports/eco_timing_$${side}_$$corner.rpt 2>&1 || status=1; \
			grep '^eco timing' $(ECO2_DIR)/reports/eco_timing_$${side}_$$corner.rpt || status=1; \
		done; \
	done; \
	exit $$status

# Play the failing seeds of both ECOs on the netlist of release 1.4
# The script takes the bench and the cases from the root of its own tree, so it runs from the
# tree of release 1.4. Release 1.3's seeds come first, then the runs that fail on release 1.3's
# netlist with the new bench: a cut without SECT_ERROR, the eight points of reset_cuts, and
# reset_lag with and without the strobes of symbols 3 to 13.
ECO2_GATE_RUNS := "+test=reset_fh +seed=6" $(foreach seed,$(ECO_SEEDS),"+test=reset_fh +seed=$(seed)") \
	"+test=reset_fh +seed=1" "+test=reset_fh +case=reset_cuts +seed=6" "+test=reset_fh +case=reset_lag +seed=1" \
	"+test=reset_fh +case=reset_lag +late_strobes=0 +seed=1"
eco2_gate_seeds: $(ECO2_DIR)/final.odb $(ECO2_TREE)/rtl
	JOBS=$(THREADS) $(ECO2_TREE)/eco/gate_seeds.sh $(ECO2_DIR)/final.v build/eco2/gate_seeds $(ECO2_GATE_RUNS)

# Draw the spares, the patch wires and the cells that they join
eco2_picture: $(ECO2_DIR)/final.odb
	mkdir -p build/eco2
	ODB=$(ECO2_DIR)/final.odb NETS=$(ECO2_DIR)/changed_nets.txt OUT=build/eco2/picture.txt $(OPENROAD) scripts/eco_dump.tcl
	python3 scripts/eco_picture.py build/eco2/picture.txt runs/eco2.png

# List the spares that the ECO took, with their places and the distances to the cells they join
eco2_spares: $(ECO2_DIR)/final.odb
	ODB=$(ECO2_DIR)/final.odb NETS=$(ECO2_DIR)/changed_nets.txt OUT=runs/eco2-spares.rst $(OPENROAD) scripts/eco_spares.tcl
