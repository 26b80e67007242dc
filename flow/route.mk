# crg clock tree and routing

ROUTE_ENV = DONT_USE="$(DONT_USE)"
CORNERS := SS TT FF

.PHONY: cts restitch global_route hold detail_route eco final route gds clock_tree_report pictures

cts: $(RUN_DIR)/8_cts.odb
restitch: $(RUN_DIR)/8_1_restitch.odb
global_route: $(RUN_DIR)/9_global_route.odb
hold: $(RUN_DIR)/9_1_hold.odb
detail_route: $(RUN_DIR)/10_detail_route.odb
eco: $(RUN_DIR)/10_2_eco.odb
final: $(RUN_DIR)/final.odb
gds: $(RUN_DIR)/final.gds
route: gds

# Clock tree options of flow/cts.tcl: those of run htree4s (runs/ctsfix4.rst), which copy the
# unit gates per local group, build H-trees over the core below the cluster gates and balance
# the branches, with the copies in SLVT and the balance in passes that do not overshoot (run
# e5, runs/insertion.rst). Since release 1.2 the balance aims 15 ps below the latest sink, and
# the free clk_core registers, which run at idle, get a grouped tree of smaller cells in place
# of their H-tree (runs/clockpower.rst). Copies of 32 registers within 60 um saved more power
# at the tree, but their clock pins saw up to 105 ps of slew at TT on the routed wires of run
# signoff9 (limit 60 ps). CTS_OPTIONS= on the command line builds the tree of run signoff2.
CTS_OPTIONS ?= FREE_TREE=grouped \
	FREE_TREE_LEVELS='{12 60 BUFx6f_ASAP7_75t_SL} {6 120 BUFx12f_ASAP7_75t_SL} {4 1000 BUFx16f_ASAP7_75t_SL}' \
	GATE_GROUP_SIZE=16 BALANCE_OFFSET=15 GATE_TREES=0 OWN_TREE=2 BALANCE=tree BALANCE_PASSES=floor \
	CLUSTER_GATE=ICGx4_ASAP7_75t_SL GATE_MASTER=ICGx4_ASAP7_75t_SL TREE_ROOT_LOADS=3 \
	TRUNK_CELL=BUFx16f_ASAP7_75t_SL HTREE_SECOND=1 HTREE_LEVELS=4

$(RUN_DIR)/8_cts.odb: $(RUN_DIR)/7_detail_place.odb flow/cts.tcl flow/clock_cluster.tcl flow/clock_gates.tcl flow/groups.tcl flow/clock_tree_build.tcl flow/clock_balance.tcl flow/test_tree.tcl flow/report.tcl flow/route.mk $(STAGE_DEPS)
	$(ROUTE_ENV) $(CTS_OPTIONS) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(RUN_DIR)/logs/8_cts.log

# Order the scan chains along the tree
$(RUN_DIR)/8_1_restitch.odb: $(RUN_DIR)/8_cts.odb flow/restitch.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/restitch.tcl 2>&1 | tee $(RUN_DIR)/logs/8_1_restitch.log

$(RUN_DIR)/9_global_route.odb: $(RUN_DIR)/8_1_restitch.odb flow/global_route.tcl $(STAGE_DEPS)
	$(ROUTE_ENV) CORNER=SS $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(RUN_DIR)/logs/9_global_route.log

# Hold is repaired in a session of its own with the fast corner alone
$(RUN_DIR)/9_1_hold.odb: $(RUN_DIR)/9_global_route.odb flow/global_route.tcl $(STAGE_DEPS)
	$(ROUTE_ENV) CORNER=FF $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(RUN_DIR)/logs/9_1_hold.log

$(RUN_DIR)/10_detail_route.odb: $(RUN_DIR)/9_1_hold.odb flow/detail_route.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(RUN_DIR)/logs/10_detail_route.log

# Repair the routed block on extracted wires, the clock trim, slew and setup at the slow corner
# and then hold at the fast one, each in a session of its own
$(RUN_DIR)/10_1_eco_design.odb: $(RUN_DIR)/10_detail_route.odb flow/eco.tcl flow/clock_trim.tcl $(STAGE_DEPS)
	$(ROUTE_ENV) CORNER=SS $(OPENROAD) flow/eco.tcl 2>&1 | tee $(RUN_DIR)/logs/10_1_eco_design.log

$(RUN_DIR)/10_2_eco.odb: $(RUN_DIR)/10_1_eco_design.odb flow/eco.tcl $(STAGE_DEPS)
	$(ROUTE_ENV) CORNER=FF $(OPENROAD) flow/eco.tcl 2>&1 | tee $(RUN_DIR)/logs/10_2_eco.log

$(RUN_DIR)/final.odb: $(RUN_DIR)/10_2_eco.odb flow/final.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(RUN_DIR)/logs/11_final.log

$(RUN_DIR)/final.gds: $(RUN_DIR)/final.odb flow/gds.sh
	flow/gds.sh $(RUN_DIR) 2>&1 | tee $(RUN_DIR)/logs/12_gds.log

# Clock tree figures of the routed block at the slow and the fast corner
# Both corners run even when the first misses, and the target fails at the end.
clock_tree_report: $(RUN_DIR)/final.odb
	status=0; \
	for corner in SS FF; do \
		STAGE=final CORNER=$$corner $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(RUN_DIR)/reports/clock_tree_$$corner.rpt || status=1; \
	done; \
	exit $$status

# Pictures of the routed layout and of the global-route congestion
pictures: $(RUN_DIR)/final.odb
	STAGE=final OUT=runs/layout.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl 2>&1 | tail -n 2
	STAGE=final OUT=runs/congestion.png CONGESTION=1 QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl 2>&1 | tail -n 2
