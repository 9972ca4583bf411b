# Build of myeik_ibc: OpenROAD-flow-scripts stages and the early sign-off run

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK ?= build/flow
RESULTS = $(FLOW_WORK)/results/asap7/myeik_ibc/base
PLACED ?= $(RESULTS)/3_place.odb

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan global-place place cts grt route final early check-floorplan check-floorplan-catches picture

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

# The flow runs on the slow corner alone, and hold is repaired at the fast corner alone in a
# session of its own after the tree and after global routing (flow/scripts/hold_fast.tcl).
CTS_HOLD = $(RESULTS)/4_2_hold_fast.done
GRT_HOLD = $(RESULTS)/5_1_hold_fast.done
HOLD_FAST = $(ORFS) run RUN_SCRIPT=flow/scripts/hold_fast.tcl CORNERS=fast

cts:
	$(ORFS) $(RESULTS)/4_1_cts.odb
	$(MAKE) $(CTS_HOLD)
	$(ORFS) cts

# Each step repairs the functional mode, then the shift mode, whose SDC times the ring's
# registers on clk_core.
SHIFT_SDC = flow/myeik_ibc_shift.sdc

$(CTS_HOLD): $(RESULTS)/4_1_cts.odb flow/scripts/hold_fast.tcl
	rm -f $@.ok $@.shift.ok
	$(HOLD_FAST) HOLD_STAGE=cts HOLD_DONE=$(abspath $@).ok RUN_LOG_NAME_STEM=4_2_hold_fast
	test -f $@.ok
	$(HOLD_FAST) HOLD_STAGE=cts HOLD_SDC=$(SHIFT_SDC) HOLD_DONE=$(abspath $@).shift.ok RUN_LOG_NAME_STEM=4_2_hold_fast_shift
	test -f $@.shift.ok
	rm -f $@.shift.ok
	mv $@.ok $@ && touch $@

# Both steps after global routing write 5_1_grt.odb in place, so each follows the stage log of
# the step before it, not the database.
LOGS = $(FLOW_WORK)/logs/asap7/myeik_ibc/base
SCAN_GATE = $(RESULTS)/5_1_scan_out_gate.done

grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(MAKE) $(GRT_HOLD)
	$(MAKE) $(SCAN_GATE)

$(GRT_HOLD): $(LOGS)/5_1_grt.log flow/scripts/hold_fast.tcl
	rm -f $@.ok $@.shift.ok
	$(HOLD_FAST) HOLD_STAGE=grt HOLD_DONE=$(abspath $@).ok RUN_LOG_NAME_STEM=5_1_hold_fast
	test -f $@.ok
	$(HOLD_FAST) HOLD_STAGE=grt HOLD_SDC=$(SHIFT_SDC) HOLD_DONE=$(abspath $@).shift.ok RUN_LOG_NAME_STEM=5_1_hold_fast_shift
	test -f $@.shift.ok
	rm -f $@.shift.ok
	mv $@.ok $@ && touch $@

# scan_out held at 0 outside shift (flow/scripts/scan_out_gate.tcl)
$(SCAN_GATE): $(GRT_HOLD) flow/scripts/scan_out_gate.tcl
	rm -f $@.ok
	$(ORFS) run RUN_SCRIPT=flow/scripts/scan_out_gate.tcl SCAN_GATE_DONE=$(abspath $@).ok RUN_LOG_NAME_STEM=5_1_scan_out_gate
	test -f $@.ok
	mv $@.ok $@ && touch $@

# The ECO stage repairs the routed database: extraction, then one session for each corner and
# mode, then legalization and rerouting of what changed. It writes 5_route.odb in place and keeps
# the router's own result as 5_route_pre_eco.odb.
ECO = $(RESULTS)/5_4_eco.done
ECO_SCRIPTS = $(addprefix flow/scripts/,eco_extract.tcl eco_repair.tcl eco_route.tcl eco_route_tail.tcl \
	eco_route_fix.tcl eco_vt.tcl)
FUNC_SDC = flow/myeik_ibc.sdc
# Nets whose pins lost their access point in a failed detailed route of the ECO, for the next attempt
ECO_BLOCKED = $(RESULTS)/5_4_eco_blocked.txt
# The same for the repair sessions of a route that ended with a few violations (eco_route_fix.tcl)
ECO_FIX_BLOCKED = $(RESULTS)/5_4_eco_fix_blocked.txt
ECO_FIX_REPORT = $(RESULTS)/5_4_eco_fix_input.rpt
ECO_ROUTED = $(RESULTS)/5_4_eco_routed.odb
ECO_DRC = $(FLOW_WORK)/reports/asap7/myeik_ibc/base/5_4_eco_drc.rpt
# Repair sessions after each route attempt that ends with violations (at most MYEIK_ECO_FIX_LIMIT
# in flow/config.mk); each routes again the nets that the last report names and those beside them.
# The incremental router stops on DRT-1231 on one pin at a time, on nets that the repair did not
# touch (trial F7b: a scan-enable pin of the write buffer in the first session, with or without
# the window's scan-enable nets, then two more pins), and the next session also routes that pin's
# net again; F7b's fifth session, with those three nets, routed clean.
MYEIK_ECO_FIX_ATTEMPTS ?= 8
# The ECO's detailed route attempts in order (eco_route.tcl): 'incremental' reroutes the nets that
# the ECO changed and those beside its cells, 'guides' every net on the flow's own guides with new
# guides for the changed nets, 'all' every net after a new global route. F5b's incremental
# attempts stopped on DRT-1231 in the router's third iteration, after 55 min, on the same pin at
# the same thread count each time (runs/r16), and so did one on F6's routed database after 75 min
# (runs/r17); the route of every net after a new global route lengthened nets that the ECO had not
# changed (r16, r17). The stage therefore routes every net on its kept guides first.
# 'guides-global' gives the changed nets guides from a full global route and the others their
# recorded ones back; routed once on F6c's repaired database (F6e, r17), it gave worse setup and
# hold than 'guides' (-46.1 against -24.8 ps, -7.9 against +2.1 ps), so it is not a default.
MYEIK_ECO_ROUTE_MODES ?= guides all

route: grt
	$(ORFS) route
	$(MAKE) $(ECO)
	$(MAKE) $(TRIM)

# Last step of the ECO: threshold-voltage swaps on the routed database, which need no routing
# (eco_vt.tcl). The slow sessions record each cell's setup slack for the hold sessions.
VT_SLACK = $(abspath $(RESULTS))/5_5_vt_setup
VT_STEP = RUN_SCRIPT=flow/scripts/eco_vt.tcl VT_SPEF=$(abspath $(RESULTS))/5_5_vt.spef VT_OUTPUT=5_5_vt.odb \
	VT_SLACK_FILES="$(VT_SLACK)_func.txt $(VT_SLACK)_shift.txt"

# Split thresholds of the ECO sessions (eco_repair.tcl) kept here rather than in flow/config.mk,
# which every stage of the flow reads, so that changing them redoes the ECO stage alone.
# MYEIK_ECO_NEAR_LOADS: the hold sessions split a net of this many loads or more with a load at
# MYEIK_ECO_NEAR_SLEW (flow/config.mk) or more; trial F7b's FF pins over the limit beside
# net24053's sat on net13343 (46 loads, 299.6 ps at FF on F7's routed database, 322 ps at sign-off),
# which the earlier bar of 48 loads passed over.
# MYEIK_ECO_FINAL_WIDE_LOADS: the last slow session splits changed nets of this many loads or more
# at MYEIK_ECO_WIDE_SLEW or more, estimated, before its setup repair: in F7b the FF session's
# repair_design made net24053 (28 clock-gate test-enable pins behind wire24070, estimated at 185 ps
# at SS), which read 333.8 ps at SS at sign-off, and no slow session came after it but the last.
MYEIK_ECO_NEAR_LOADS ?= 24
MYEIK_ECO_FINAL_WIDE_LOADS ?= 24

define eco_step
	rm -f $(ECO).ok
	$(ORFS) run ECO_DONE_FILE=$(abspath $(ECO)).ok MYEIK_ECO_NEAR_LOADS=$(MYEIK_ECO_NEAR_LOADS) \
	  MYEIK_ECO_FINAL_WIDE_LOADS=$(MYEIK_ECO_FINAL_WIDE_LOADS) $(1)
	test -f $(ECO).ok
endef

$(ECO): $(LOGS)/5_3_fillcell.log $(ECO_SCRIPTS)
	rm -f $@
	test $(RESULTS)/5_route_pre_eco.odb -nt $(LOGS)/5_3_fillcell.log || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract)
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_repair.tcl CORNERS=typ ECO_SDC=$(FUNC_SDC) ECO_INPUT=5_route_pre_eco.odb ECO_CLOCK_SLEW=1 RUN_LOG_NAME_STEM=5_4_eco_typ_clock)
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_repair.tcl CORNERS=slow ECO_SDC=$(FUNC_SDC) ECO_INPUT=5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco_slow)
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_repair.tcl CORNERS=slow ECO_SDC=$(SHIFT_SDC) ECO_INPUT=5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco_slow_shift)
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_repair.tcl CORNERS=fast ECO_SDC=$(FUNC_SDC) ECO_INPUT=5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco_fast)
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_repair.tcl CORNERS=fast ECO_SDC=$(SHIFT_SDC) ECO_INPUT=5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco_fast_shift)
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_repair.tcl CORNERS=typ ECO_SDC=$(FUNC_SDC) ECO_INPUT=5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco_typ)
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_repair.tcl CORNERS=typ ECO_SDC=$(SHIFT_SDC) ECO_INPUT=5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco_typ_shift)
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_repair.tcl CORNERS=slow ECO_SDC=$(FUNC_SDC) ECO_INPUT=5_4_eco.odb ECO_FINAL_SETUP=1 RUN_LOG_NAME_STEM=5_4_eco_slow_final)
	rm -f $(ECO_BLOCKED) $(ECO_BLOCKED).new
	attempt=0; for mode in $(MYEIK_ECO_ROUTE_MODES); do \
	  attempt=$$((attempt + 1)); rm -f $(ECO).ok $(ECO_ROUTED) $(ECO_DRC) $(ECO_FIX_REPORT); \
	  $(ORFS) run ECO_DONE_FILE=$(abspath $(ECO)).ok ECO_BLOCKED=$(abspath $(ECO_BLOCKED)) \
	    ECO_REROUTE_ALL=$$(test $$mode = all && echo 1 || echo 0) \
	    ECO_KEEP_GUIDES=$$(case $$mode in (guides*) echo 1;; (*) echo 0;; esac) \
	    ECO_NEW_GUIDES=$$(test $$mode = guides-global && echo global || echo incremental) \
	    RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt; \
	  test -f $(ECO).ok && break; \
	  test ! -f $(ECO_BLOCKED).new || mv $(ECO_BLOCKED).new $(ECO_BLOCKED); \
	  rm -f $(ECO_FIX_BLOCKED) $(ECO_FIX_BLOCKED).new; test ! -f $(ECO_DRC) || cp $(ECO_DRC) $(ECO_FIX_REPORT); \
	  fix=0; while test $$fix -lt $(MYEIK_ECO_FIX_ATTEMPTS) && test -f $(ECO_ROUTED) && test -f $(ECO_FIX_REPORT); do \
	    fix=$$((fix + 1)); \
	    $(ORFS) run ECO_DONE_FILE=$(abspath $(ECO)).ok ECO_BLOCKED=$(abspath $(ECO_FIX_BLOCKED)) \
	      ECO_FIX_REPORT=$(abspath $(ECO_FIX_REPORT)) \
	      RUN_SCRIPT=flow/scripts/eco_route_fix.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$${attempt}_fix_$$fix; \
	    test -f $(ECO).ok && break; \
	    test ! -f $(ECO_FIX_BLOCKED).new || mv $(ECO_FIX_BLOCKED).new $(ECO_FIX_BLOCKED); \
	    test ! -f $(ECO_DRC) || cp $(ECO_DRC) $(ECO_FIX_REPORT); \
	  done; test -f $(ECO).ok && break; \
	done; test -f $(ECO).ok
	$(call eco_step,RUN_SCRIPT=flow/scripts/eco_extract.tcl ECO_STEM=5_5_vt ECO_SOURCE=5_route.odb RUN_LOG_NAME_STEM=5_5_vt_extract)
	$(call eco_step,$(VT_STEP) CORNERS=slow ECO_SDC=$(FUNC_SDC) VT_ACTION=setup VT_INPUT=5_route.odb VT_SLACK_FILE=$(VT_SLACK)_func.txt RUN_LOG_NAME_STEM=5_5_vt_slow)
	$(call eco_step,$(VT_STEP) CORNERS=slow ECO_SDC=$(SHIFT_SDC) VT_ACTION=setup VT_INPUT=5_5_vt.odb VT_SLACK_FILE=$(VT_SLACK)_shift.txt RUN_LOG_NAME_STEM=5_5_vt_slow_shift)
	$(call eco_step,$(VT_STEP) CORNERS=fast ECO_SDC=$(FUNC_SDC) VT_ACTION=hold VT_INPUT=5_5_vt.odb RUN_LOG_NAME_STEM=5_5_vt_fast)
	$(call eco_step,$(VT_STEP) CORNERS=fast ECO_SDC=$(SHIFT_SDC) VT_ACTION=hold VT_INPUT=5_5_vt.odb RUN_LOG_NAME_STEM=5_5_vt_fast_shift)
	$(call eco_step,$(VT_STEP) CORNERS=typ ECO_SDC=$(FUNC_SDC) VT_ACTION=hold VT_INPUT=5_5_vt.odb RUN_LOG_NAME_STEM=5_5_vt_typ)
	$(call eco_step,$(VT_STEP) CORNERS=typ ECO_SDC=$(SHIFT_SDC) VT_ACTION=hold VT_INPUT=5_5_vt.odb RUN_LOG_NAME_STEM=5_5_vt_typ_shift)
	cp $(RESULTS)/5_5_vt.odb $(RESULTS)/5_route.odb
	mv $@.ok $@ && touch $@

# Trim after the ECO: threshold-voltage swaps for the last port-skew, slew and setup misses at SS
# on the ECO's final database (eco_trim.tcl), then the other corners and modes timed for the log.
# Release run F8 ended its ECO with setup -0.9 ps on one loop-filter port register, one pin 2.9 ps
# over the slew limit and four port registers 52.7 ps past the mean clock arrival at sign-off.
TRIM = $(RESULTS)/5_6_trim.done
MYEIK_TRIM_SKEW_TARGET ?= 42
TRIM_SPEF = $(abspath $(RESULTS))/5_6_trim.spef
TRIM_REPORT = RUN_SCRIPT=flow/scripts/eco_vt.tcl VT_ACTION=report VT_INPUT=5_6_trim.odb VT_SPEF=$(TRIM_SPEF) \
	VT_OUTPUT=5_6_trim.odb

define trim_step
	rm -f $(TRIM).ok
	$(ORFS) run ECO_DONE_FILE=$(abspath $(TRIM)).ok MYEIK_TRIM_SKEW_TARGET=$(MYEIK_TRIM_SKEW_TARGET) $(1)
	test -f $(TRIM).ok
endef

$(TRIM): $(ECO) flow/scripts/eco_trim.tcl
	rm -f $@
	$(call trim_step,RUN_SCRIPT=flow/scripts/eco_extract.tcl ECO_STEM=5_6_trim ECO_SOURCE=5_route.odb RUN_LOG_NAME_STEM=5_6_trim_extract)
	$(call trim_step,RUN_SCRIPT=flow/scripts/eco_trim.tcl CORNERS=slow ECO_SDC=$(FUNC_SDC) TRIM_INPUT=5_route.odb TRIM_SPEF=$(TRIM_SPEF) TRIM_OUTPUT=5_6_trim.odb RUN_LOG_NAME_STEM=5_6_trim)
	$(call trim_step,$(TRIM_REPORT) CORNERS=slow ECO_SDC=$(SHIFT_SDC) RUN_LOG_NAME_STEM=5_6_trim_slow_shift)
	$(call trim_step,$(TRIM_REPORT) CORNERS=fast ECO_SDC=$(FUNC_SDC) RUN_LOG_NAME_STEM=5_6_trim_fast)
	$(call trim_step,$(TRIM_REPORT) CORNERS=fast ECO_SDC=$(SHIFT_SDC) RUN_LOG_NAME_STEM=5_6_trim_fast_shift)
	$(call trim_step,$(TRIM_REPORT) CORNERS=typ ECO_SDC=$(FUNC_SDC) RUN_LOG_NAME_STEM=5_6_trim_typ)
	cp $(RESULTS)/5_6_trim.odb $(RESULTS)/5_route.odb
	touch $@

final: route
	$(ORFS) finish

# Constraints and taps on the placed design
early: place
	signoff run signoff/myeik_ibc.toml --early $(PLACED) --out build/signoff-early

# Floorplan and scan targets on the placed design
check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py $(PLACED) flow/config.mk

# The same check must reject a macro pair that faces the wrong way.
check-floorplan-catches:
	! openroad -python -exit scripts/check_floorplan.py tests/cases/flipped_bank.def flow/config.mk

# Picture of the placed layout, or of another database:
# make picture PICTURE_DB=build/flow/results/asap7/myeik_ibc/base/6_final.odb PICTURE=routed
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_DB ?= $(PLACED)
PICTURE ?= placed
PICTURE_WIRES ?= 0
picture:
	DATABASE=$(PICTURE_DB) DEF=$(FLOW_WORK)/$(PICTURE).def openroad -exit -no_init flow/scripts/write_def.tcl
	klayout -zz -rd design=$(FLOW_WORK)/$(PICTURE).def -rd out=$(FLOW_WORK)/$(PICTURE).png -rd wires=$(PICTURE_WIRES) \
	  -rd lefs="$(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)" \
	  -r flow/scripts/layout_image.py

# Function: testbench, coverage and mutants on the RTL, and the reference model's own test
.PHONY: bench model model-test ci ci-flow ci-early ci-floorplan ci-grid ci-grid-catches check-own check-own-catches clock-reports check-clock-tree \
	crossing-table check-slvt check-utilization check-xprop check-scan signoff power-sources \
	check-power-sources check-power-sources-catches

bench:
	signoff run signoff/myeik_ibc.toml --only lock,design,bench --out build/signoff-bench

model-test:
	python3 tests/test_ibc_model.py

# Murphi models of the ordering rules (rumur), outside CI
model:
	model/run_models.sh
	model/run_models.sh --variants

# Own checks of what signoff does not measure
OWN ?= build/own
CATCH = $(OWN)/catches
FINAL = $(RESULTS)/6_final

check-own: check-clock-tree crossing-table check-slvt check-utilization check-xprop check-scan

clock-reports:
	mkdir -p $(OWN)
	-CLOCK_REPORTS=$(OWN)/clock_tree openroad -exit -no_splash scripts/clock_tree.tcl > $(OWN)/clock_tree.log 2>&1

check-clock-tree: clock-reports
	CLOCK_JUDGE=1 CLOCK_REPORTS=$(OWN)/clock_tree tclsh scripts/clock_tree.tcl

# The table is copied into doc/crossings.rst even when a pair misses its targets, and the
# target still fails then.
crossing-table: clock-reports
	rm -f $(OWN)/crossings.rst
	tclsh scripts/crossing_table.tcl $(OWN)/clock_tree $(OWN)/crossings.rst; status=$$?; \
	  if [ -f $(OWN)/crossings.rst ]; then cp $(OWN)/crossings.rst doc/crossings.rst; fi; exit $$status

check-slvt:
	python3 scripts/slvt_share.py $(FINAL).v

check-utilization:
	openroad -python -exit -no_splash scripts/utilization.py -- $(RESULTS)/2_1_floorplan.odb

check-xprop:
	python3 tests/xprop/run.py --work $(OWN)/xprop

check-scan:
	python3 scripts/scan_shift.py $(FINAL).v --work $(OWN)/scan_shift

# Every own check must reject its bad case, with the message it was built for
check-own-catches: check-floorplan-catches
	mkdir -p $(CATCH)
	! openroad -python -exit scripts/check_floorplan.py tests/cases/row_in_keep_out.def flow/config.mk --global-placement > $(CATCH)/row_in_keep_out.log 2>&1 && grep -q "first ROW_127" $(CATCH)/row_in_keep_out.log
	! python3 scripts/slvt_share.py tests/cases/slvt_heavy.v > $(CATCH)/slvt_heavy.log && grep -q "is over the limit" $(CATCH)/slvt_heavy.log
	! python3 scripts/slvt_share.py tests/cases/slvt_truncated.v > $(CATCH)/slvt_truncated.log && grep -q "not understood" $(CATCH)/slvt_truncated.log
	! openroad -python -exit -no_splash scripts/utilization.py -- tests/cases/utilization_low.def > $(CATCH)/utilization_low.log 2>&1 && grep -q "starting utilization 7.63%" $(CATCH)/utilization_low.log
	! CLOCK_JUDGE=1 CLOCK_REPORTS=tests/cases/clock_over_limit tclsh scripts/clock_tree.tcl > $(CATCH)/clock_over_limit.log && grep -q "insertion delay 372.0 ps on clk_core" $(CATCH)/clock_over_limit.log && grep -q "skew 95.0 ps from clk_core to clk_mem" $(CATCH)/clock_over_limit.log
	! CLOCK_JUDGE=1 CLOCK_REPORTS=tests/cases/clock_cut_short tclsh scripts/clock_tree.tcl > $(CATCH)/clock_cut_short.log && grep -q "func-fast.rpt is not a whole report" $(CATCH)/clock_cut_short.log
	! CLOCK_JUDGE=1 CLOCK_REPORTS=tests/cases/clock_spef_dropped tclsh scripts/clock_tree.tcl > $(CATCH)/clock_spef_dropped.log && grep -q "func slow: the SPEF reader dropped parasitics 1 times" $(CATCH)/clock_spef_dropped.log
	! tclsh scripts/crossing_table.tcl tests/cases/clock_cut_short $(CATCH)/crossings.csv > $(CATCH)/crossing_cut_short.log && grep -q "func-fast.rpt is not a whole report" $(CATCH)/crossing_cut_short.log
	! tclsh scripts/crossing_table.tcl tests/cases/crossing_unlisted $(CATCH)/crossings.csv > $(CATCH)/crossing_unlisted.log && grep -qF 'u_core.u_stray_flag$$_DFF_P_ starts a crossing from clk_ring to clk_core that no [[crossing]] entry lists' $(CATCH)/crossing_unlisted.log
	! python3 scripts/scan_shift.py tests/cases/scan_broken_chain.v --work $(CATCH)/scan_broken > $(CATCH)/scan_broken.log && grep -q "chain 9 stops after 1 flops" $(CATCH)/scan_broken.log
	! python3 scripts/scan_shift.py tests/cases/scan_stuck_enable.v --work $(CATCH)/scan_stuck > $(CATCH)/scan_stuck.log && grep -q "chain 4: [0-9]* wrong" $(CATCH)/scan_stuck.log
	! python3 scripts/scan_shift.py tests/cases/scan_gate_wrong_enable.v --work $(CATCH)/scan_gate > $(CATCH)/scan_gate.log && grep -q "chain 3 stops after 2 flops" $(CATCH)/scan_gate.log
	! python3 tests/xprop/run.py --work $(CATCH)/xprop --swap rtl/ibc_lf_out.sv=tests/cases/xprop_lf_out_unreset.sv > $(CATCH)/xprop.log && grep -q "XPROP unknown lf_valid" $(CATCH)/xprop.log

# Continuous integration: function, and the flow through global placement with the early sign-off
# run and the floorplan check on that database. scripts/ci_steps.sh runs them side by side.
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb

ci-early:
	signoff run signoff/myeik_ibc.toml --early $(GLOBAL_PLACED) --out build/signoff-early

ci-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(GLOBAL_PLACED) flow/config.mk --global-placement

# Supply connectivity of the floorplan, and the same check on a copy with one bank cut off VDD
ci-grid:
	GRID_DB=$(FLOORPLAN) openroad -exit -no_splash scripts/grid_check.tcl

ci-grid-catches:
	mkdir -p $(CATCH)
	! GRID_DB=$(FLOORPLAN) GRID_BREAK=1 openroad -exit -no_splash scripts/grid_check.tcl > $(CATCH)/grid_broken.log 2>&1 && grep -q "Unconnected instance u_core.u_bank_ctrl.g_bank.*u_macro/VDD" $(CATCH)/grid_broken.log && grep -q "PSM-0069" $(CATCH)/grid_broken.log

ci-flow: global-place
	$(MAKE) ci-early ci-floorplan ci-grid ci-grid-catches

ci:
	scripts/ci_steps.sh

# Feed points of the power sources, from the M7 straps of the floorplan
FLOORPLAN = $(RESULTS)/2_floorplan.odb
power-sources: floorplan
	openroad -python -exit -no_splash scripts/power_sources.py -- $(FLOORPLAN) signoff/myeik_ibc.toml

check-power-sources: floorplan
	openroad -python -exit -no_splash scripts/power_sources.py -- $(FLOORPLAN) signoff/myeik_ibc.toml --check

# The same check must reject feed points that are not the floorplan's.
check-power-sources-catches: floorplan
	mkdir -p $(CATCH)
	sed 's/\["M7", \([0-9.]*\), 25.0\]/["M7", 1.0, 25.0]/' signoff/myeik_ibc.toml > $(CATCH)/power_sources_stale.toml
	! openroad -python -exit -no_splash scripts/power_sources.py -- $(FLOORPLAN) $(CATCH)/power_sources_stale.toml --check > $(CATCH)/power_sources.log 2>&1 && grep -q "are not those of" $(CATCH)/power_sources.log

# Hand-off views of the final layout, each read back by scripts/check_views.py:
# make views FLOW_WORK=/var/cache/myeik/f3/flow writes those of another run's database.
.PHONY: views check-views check-views-catches
VIEWS ?= build/views
VIEW_ODB = $(RESULTS)/6_final.odb
VIEW_RUN = openroad -exit -no_splash -no_init -threads $(NUM_CORES)
orfs_var = $(shell $(ORFS) -s --no-print-directory print-$(1) | sed -n 's/^$(1): //p')
view_log = > $(VIEWS)/logs/$(1).log 2>&1 || { tail -n 20 $(VIEWS)/logs/$(1).log; exit 1; }

# The platform has one extraction corner, so the FF SPEF is a copy of the SS one. The models' SDC
# has no driving cell, which would put a BUFx4 ahead of the clock pins and count its delay into
# every arc of the model.

views: $(VIEW_ODB) $(RESULTS)/6_final.gds $(RESULTS)/6_final.v
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	cp $(RESULTS)/6_final.gds $(VIEWS)/myeik_ibc.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/myeik_ibc.v
	cp flow/myeik_ibc.sdc $(VIEWS)/myeik_ibc_func.sdc
	cp flow/myeik_ibc_shift.sdc $(VIEWS)/myeik_ibc_shift.sdc
	VIEW_ODB=$(VIEW_ODB) VIEW_LEF=$(VIEWS)/myeik_ibc.lef $(VIEW_RUN) flow/scripts/views_abstract.tcl $(call view_log,abstract)
	VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEWS)/myeik_ibc_ss.spef RCX_RULES=$(call orfs_var,RCX_RULES) \
	  $(VIEW_RUN) flow/scripts/views_extract.tcl $(call view_log,extract)
	cp $(VIEWS)/myeik_ibc_ss.spef $(VIEWS)/myeik_ibc_ff.spef
	grep -q '^set_driving_cell' flow/myeik_ibc.sdc
	grep -v '^set_driving_cell' flow/myeik_ibc.sdc > $(VIEWS)/myeik_ibc_model.sdc
	VIEW_LIBS="$(call orfs_var,SLOW_LIB_FILES)" VIEW_LIBRARY=myeik_ibc_ss VIEW_LIB=$(VIEWS)/myeik_ibc_ss.lib \
	  VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEWS)/myeik_ibc_ss.spef VIEW_SDC=$(VIEWS)/myeik_ibc_model.sdc \
	  $(VIEW_RUN) flow/scripts/views_model.tcl $(call view_log,model_ss)
	VIEW_LIBS="$(call orfs_var,FAST_LIB_FILES)" VIEW_LIBRARY=myeik_ibc_ff VIEW_LIB=$(VIEWS)/myeik_ibc_ff.lib \
	  VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEWS)/myeik_ibc_ff.spef VIEW_SDC=$(VIEWS)/myeik_ibc_model.sdc \
	  $(VIEW_RUN) flow/scripts/views_model.tcl $(call view_log,model_ff)
	$(MAKE) check-views check-views-catches

check-views:
	python3 scripts/check_views.py $(VIEWS) --tech-lef "$(call orfs_var,TECH_LEF)" \
	  --libs "$(call orfs_var,SLOW_LIB_FILES)"

# The check must reject a fast model with the slow clock-to-output, a model that lost a port's
# arcs, and a folder without views.
VIEW_CATCH = $(CATCH)/views
check-views-catches:
	rm -rf $(VIEW_CATCH) && mkdir -p $(VIEW_CATCH)/same_corner $(VIEW_CATCH)/lost_arcs $(VIEW_CATCH)/empty
	cp $(VIEWS)/myeik_ibc_ss.lib $(VIEWS)/myeik_ibc_model.sdc $(VIEW_CATCH)/same_corner/
	sed 's/myeik_ibc_ss/myeik_ibc_ff/; s/nom_voltage *: *0.63/nom_voltage : 0.77/' $(VIEWS)/myeik_ibc_ss.lib > $(VIEW_CATCH)/same_corner/myeik_ibc_ff.lib
	! python3 scripts/check_views.py $(VIEW_CATCH)/same_corner --only liberty > $(VIEW_CATCH)/same_corner.log && grep -q "FF clock-to-output is not below SS" $(VIEW_CATCH)/same_corner.log
	cp $(VIEWS)/myeik_ibc_ss.lib $(VIEWS)/myeik_ibc_model.sdc $(VIEW_CATCH)/lost_arcs/
	sed '/pin("cmd_ready")/,/^    }/{/timing()/,/^      }/d}' $(VIEWS)/myeik_ibc_ff.lib > $(VIEW_CATCH)/lost_arcs/myeik_ibc_ff.lib
	! python3 scripts/check_views.py $(VIEW_CATCH)/lost_arcs --only liberty > $(VIEW_CATCH)/lost_arcs.log && grep -q "ff.lib: no arc on 1 port: cmd_ready" $(VIEW_CATCH)/lost_arcs.log
	! python3 scripts/check_views.py $(VIEW_CATCH)/empty > $(VIEW_CATCH)/empty.log && grep -q "myeik_ibc.lef is missing" $(VIEW_CATCH)/empty.log

# The whole sign-off from a clean checkout: every stage to GDS, the command (which records its
# figures in runs/signoff.csv), and the own checks.
# Each part runs to its end; the last line says which failed.
signoff: final
	-$(MAKE) check-power-sources check-power-sources-catches; echo $$? > build/power_sources.rc
	-signoff run signoff/myeik_ibc.toml --record --out build/signoff; echo $$? > build/signoff.rc
	-$(MAKE) -k check-own check-own-catches; echo $$? > build/own.rc
	-$(MAKE) views; echo $$? > build/views.rc
	@echo "make signoff: power sources exit $$(cat build/power_sources.rc), signoff exit $$(cat build/signoff.rc), own checks exit $$(cat build/own.rc), views exit $$(cat build/views.rc)"
	@[ "$$(cat build/power_sources.rc)$$(cat build/signoff.rc)$$(cat build/own.rc)$$(cat build/views.rc)" = "0000" ]
