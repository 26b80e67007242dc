# crg hand-off views

VIEWS_DIR := $(RUN_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_DEPS := $(RUN_DIR)/final.odb flow/views.tcl flow/load.tcl
MODEL_SDC := $(RUN_DIR)/timing_model.sdc

.PHONY: views views_check

views: $(VIEWS_DIR)/crg.gds $(VIEWS_DIR)/crg.lef $(VIEWS_DIR)/crg.v $(VIEWS_DIR)/crg_lvs.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/crg_$(corner).lib $(VIEWS_DIR)/crg_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/crg_$(mode).sdc)
	@ls -l $^

$(VIEWS_DIR)/crg.gds: $(RUN_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Write both netlists and the abstract in one session
$(VIEWS_DIR)/crg.v $(VIEWS_DIR)/crg_lvs.v $(VIEWS_DIR)/crg.lef &: $(VIEW_DEPS)
	mkdir -p $(RUN_DIR)/logs
	VIEW_STEP=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(RUN_DIR)/logs/views_netlist.log

# Drop the port drivers from the functional constraints for the timing models
$(MODEL_SDC): constraints/func.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# Write each corner's SPEF and Liberty in a session of its own
# With several corners loaded, the fast model got the slow corner's clock-to-output.
define corner_views
$(VIEWS_DIR)/crg_$(1).spef $(VIEWS_DIR)/crg_$(1).lib &: $(VIEW_DEPS) $(MODEL_SDC)
	mkdir -p $(RUN_DIR)/logs
	VIEW_STEP=corner VIEW_CORNER=$(1) VIEW_SDC=$(MODEL_SDC) $$(OPENROAD) flow/views.tcl 2>&1 | tee $(RUN_DIR)/logs/views_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# Write each mode's constraints as the timer holds them after the tree, at SS
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/crg_$(mode).sdc): $(VIEWS_DIR)/crg_%.sdc: constraints/%.sdc $(VIEWS_DIR)/crg_SS.spef $(VIEW_DEPS)
	VIEW_STEP=mode VIEW_MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(RUN_DIR)/logs/views_$*.log

# Read each Liberty model back in OpenSTA against the netlist
# Every corner is read even when one fails, and the target fails at the end.
views_check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/crg_$(corner).lib) $(VIEWS_DIR)/crg.v
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		VIEW_STEP=check VIEW_CORNER=$$corner sta -no_init -exit flow/views.tcl 2>&1 | tee $(RUN_DIR)/logs/views_check_$$corner.log || status=1; \
	done; \
	exit $$status
