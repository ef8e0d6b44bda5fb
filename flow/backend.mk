# Arklow-MDET back end: scan, clock tree, routing, ECO, finish and hand-off views.
# Included by the Makefile, whose settings, stamp and OPENROAD it uses.

PLACED ?= $(BUILD_DIR)/placed.odb
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(DESIGN)_$(corner).lib)
VIEW_EARLY_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(DESIGN)_$(corner)_early.lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_REPORTS := $(BUILD_DIR)/reports/check_stages.txt $(BUILD_DIR)/reports/check_fanout.txt
VIEWS := $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.lef $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef \
    $(VIEW_LIBS) $(VIEW_EARLY_LIBS) $(VIEW_SDCS) $(VIEW_REPORTS)
export PLACED

.PHONY: power-sources tree-figures view-figures worst-paths scan cts global-route route eco finish build-views views check-views check-views-bad scan-flush scan-flush-broken own-checks $(ROUTED_CHECKS) signoff signoff-gate signoff-gate-bad gate-check-fails gate-check-passes

scan: $(BUILD_DIR)/scanned.odb
cts: $(BUILD_DIR)/cts.odb
global-route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.odb

# Hand-off views: build-views writes them into the build folder, and views copies
# those that are committed into views/, with a manifest of them all
build-views: $(VIEWS)

views: $(VIEWS)
	tclsh flow/handoff.tcl $(BUILD_DIR) views

# Stamps
$(BUILD_DIR)/scan.stamp: $(PLACED) constraints/shift.sdc $(FLOW)/scan.tcl $(SETUP) flow/lib/views.tcl flow/lib/geometry.tcl flow/lib/chains.tcl flow/lib/vt.tcl FORCE
	$(stamp)

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/scanned.odb $(BUILD_DIR)/scan_chains.txt constraints/func.sdc constraints/shift.sdc $(FLOW)/cts.tcl $(FLOW)/cts_shift.tcl $(SETUP) flow/lib/views.tcl flow/lib/geometry.tcl flow/lib/chains.tcl flow/lib/clocks.tcl flow/lib/vt.tcl FORCE
	$(stamp)

$(BUILD_DIR)/global_route.stamp: $(BUILD_DIR)/cts.odb constraints/func.sdc $(FLOW)/global_route.tcl $(SETUP) flow/lib/views.tcl flow/lib/geometry.tcl flow/lib/clocks.tcl flow/lib/vt.tcl FORCE
	$(stamp)

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/global_route.odb $(FLOW)/route.tcl $(SETUP) flow/lib/views.tcl FORCE
	$(stamp)

# ECO = no passes the routed database on unchanged, for a sign-off run that must
# come sooner than the ECO's detailed route allows
ECO ?= yes

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/route.odb constraints/func.sdc constraints/shift.sdc $(FLOW)/eco.tcl $(FLOW)/eco_route.sh $(SETUP) flow/lib/views.tcl flow/lib/vt.tcl flow/lib/clocks.tcl flow/lib/eco.tcl FORCE
	$(call stamp,ECO=$(ECO))

$(BUILD_DIR)/finish.stamp: $(BUILD_DIR)/eco.odb $(FLOW)/finish.tcl $(SETUP) flow/lib/views.tcl FORCE
	$(stamp)

$(BUILD_DIR)/netlist.stamp $(BUILD_DIR)/abstract.stamp: $(BUILD_DIR)/%.stamp: $(BUILD_DIR)/final.odb $(FLOW)/%.tcl $(SETUP) flow/lib/views.tcl flow/lib/geometry.tcl FORCE
	$(stamp)

$(BUILD_DIR)/parasitics.stamp: $(BUILD_DIR)/final.odb constraints/func.sdc $(FLOW)/parasitics.tcl $(SETUP) flow/lib/views.tcl flow/lib/clocks.tcl FORCE
	$(stamp)

$(BUILD_DIR)/liberty.stamp: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef constraints/func.sdc $(FLOW)/liberty.tcl $(SETUP) FORCE
	$(stamp)

# The SDCs source sign-off's clock arrival helper, whose answer the written views hold.
$(BUILD_DIR)/constraints.stamp: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl $(FLOW)/constraints.tcl $(SETUP) FORCE
	$(stamp)

$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.def $(KLAYOUT_TECH) flow/lib/clear_gds_dates.py FORCE
	$(stamp)

$(BUILD_DIR)/check_stages.stamp $(BUILD_DIR)/check_fanout.stamp: $(BUILD_DIR)/%.stamp: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef constraints/func.sdc scripts/%.tcl $(SETUP) flow/lib/views.tcl FORCE
	$(stamp)

# Stages
$(BUILD_DIR)/scanned.odb: $(BUILD_DIR)/scan.stamp
	$(OPENROAD) $(FLOW)/scan.tcl 2>&1 | tee $(BUILD_DIR)/logs/scan.log

$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/scanned.odb
	test -f $@

# The shift mode's hold repair needs the shift SDC alone, so it runs in a session of its own.
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(OPENROAD) $(FLOW)/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/cts.log
	$(OPENROAD) $(FLOW)/cts_shift.tcl 2>&1 | tee $(BUILD_DIR)/logs/cts_shift.log

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.stamp
	$(OPENROAD) $(FLOW)/global_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/global_route.log

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(OPENROAD) $(FLOW)/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/route.log

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
ifeq ($(ECO),no)
	cp $(BUILD_DIR)/route.odb $@
else
	ECO_MODE=func $(OPENROAD) $(FLOW)/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_func.log
	ECO_MODE=shift $(OPENROAD) $(FLOW)/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_shift.log
	$(FLOW)/eco_route.sh $(FLOW)/eco.tcl
	ECO_MODE=report $(OPENROAD) $(FLOW)/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_report.log
endif

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.stamp
	$(OPENROAD) $(FLOW)/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/finish.log

$(BUILD_DIR)/final.def: $(BUILD_DIR)/final.odb

# Views from the final database, each in a session of its own
$(BUILD_DIR)/final.v: $(BUILD_DIR)/netlist.stamp
	$(OPENROAD) $(FLOW)/netlist.tcl 2>&1 | tee $(BUILD_DIR)/logs/netlist.log

$(BUILD_DIR)/final.lef: $(BUILD_DIR)/abstract.stamp
	$(OPENROAD) $(FLOW)/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/abstract.log

# The SPEF's date is cleared, so that the same database gives the same file byte for byte.
$(BUILD_DIR)/final.spef: $(BUILD_DIR)/parasitics.stamp
	$(OPENROAD) $(FLOW)/parasitics.tcl 2>&1 | tee $(BUILD_DIR)/logs/parasitics.log
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@

# Timing views, one corner a session. The early view takes the late one's check arcs.
$(VIEW_LIBS): $(BUILD_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/liberty.stamp
	VIEW_CORNER=$* VIEW_DELAY=late $(OPENROAD) $(FLOW)/liberty.tcl 2>&1 | tee $(BUILD_DIR)/logs/liberty_$*.log

$(VIEW_EARLY_LIBS): $(BUILD_DIR)/$(DESIGN)_%_early.lib: $(BUILD_DIR)/$(DESIGN)_%.lib
	VIEW_CORNER=$* VIEW_DELAY=early $(OPENROAD) $(FLOW)/liberty.tcl 2>&1 | tee $(BUILD_DIR)/logs/liberty_$*_early.log

# Constraints of each mode at each corner, with the port budgets in numbers
$(VIEW_SDCS): $(BUILD_DIR)/$(DESIGN)_%.sdc: $(BUILD_DIR)/constraints.stamp
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) $(FLOW)/constraints.tcl 2>&1 | tee $(BUILD_DIR)/logs/constraints_$*.log

# Stage-balance and fanout reports of the final database. A report is kept whether the
# check passes or fails, but one without a verdict line means the check did not run, and
# a script that exits non-zero without a FAIL verdict has crashed.
$(VIEW_REPORTS): $(BUILD_DIR)/reports/%.txt: $(BUILD_DIR)/%.stamp
	mkdir -p $(@D)
	@status=0; CHECK_ODB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(BUILD_DIR)/final.spef \
	    $(OPENROAD) scripts/$*.tcl > $(BUILD_DIR)/logs/$*_final.log 2>&1 || status=$$?; \
	{ echo "# $(DESIGN), $* on final.odb and final.spef: written by scripts/$*.tcl"; \
	  grep -vE '^(OpenROAD |Features included|This program is|Components of|\[(INFO|WARNING) )' $(BUILD_DIR)/logs/$*_final.log; } > $@.part; \
	grep -qE '^[A-Z]+ (PASS|FAIL)' $@.part || { echo "$*: no verdict line (exit $$status)"; exit 1; }; \
	if [ $$status -ne 0 ] && ! grep -qE '^[A-Z]+ FAIL' $@.part; then \
	    echo "$*: exit $$status without a FAIL verdict"; exit 1; fi
	mv $@.part $@

# GDS
# The kit's stream-out merges the cells' GDS into the routed DEF. The register files
# have no layout in the kit, so their cells stay empty abstracts and are allowed to.
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is
# written for that folder.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(BUILD_DIR)/klayout.lyt --reference-dir $(BUILD_DIR) \
	    --lef-files $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(KIT_LEF)/fakeregfile_64x64.lef $(KIT_LEF)/fakeregfile_128x64.lef
	GDS_ALLOW_EMPTY='fakeregfile_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(BUILD_DIR)/final.def \
	    -rd in_files="$(KIT_GDS)/asap7sc7p5t_28_L_220121a.gds $(KIT_GDS)/asap7sc7p5t_28_SL_220121a.gds $(KIT_GDS)/asap7sc7p5t_28_R_220121a.gds" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(BUILD_DIR)/final.part.gds \
	    -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/gds.log
	python3 flow/lib/clear_gds_dates.py $(BUILD_DIR)/final.part.gds
	mv $(BUILD_DIR)/final.part.gds $@

# Scan flush of the final netlist, and the same flush on a copy with one chain link cut,
# which must fail
scan-flush: $(BUILD_DIR)/final.v
	sh tests/scan/run.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_order.txt $(BUILD_DIR)/scan_flush

scan-flush-broken: $(BUILD_DIR)/final.v
	sh tests/scan/broken.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_order.txt $(BUILD_DIR)/scan_flush_broken

# The project's own checks on the final database, with its extracted parasitics. Each
# is a target of its own, so that with -k every one runs and any miss fails the whole.
ROUTED_CHECKS := routed-stages routed-stages-bad routed-fanout routed-vt routed-vt-bad routed-floorplan reset-x reset-x-bad check-views check-views-bad

own-checks: $(ROUTED_CHECKS)

routed-stages routed-fanout: routed-%: $(BUILD_DIR)/reports/check_%.txt
	cat $<
	grep -qE '^[A-Z]+ PASS' $<

routed-stages-bad routed-vt routed-vt-bad: routed-%: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	$(MAKE) check-$* CHECK_DB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(BUILD_DIR)/final.spef

routed-floorplan: $(BUILD_DIR)/final.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan_final.log

reset-x:
	sh tests/reset_x/run.sh rtl $(BUILD_DIR)/reset_x

reset-x-bad:
	sh tests/reset_x/bad_input.sh $(BUILD_DIR)/reset_x_bad

# Port timing of the committed Liberty views against the final netlist and SPEF, in
# the functional mode at SS and FF, with the committed SDC of each corner. Each port's
# setup and hold slack and each clock's insertion must agree within 1% of the core
# period. The views carry nominal delays, so the SDC's derates come off. PORT_OCV=1
# keeps them, which measures the OCV that the views' check arcs leave out.
PORT_DIR := $(BUILD_DIR)/port_timing
PORT_TOLERANCE ?= 9.4
PORT_OCV ?= 0
PORT_TABLES := $(foreach corner,$(VIEW_CORNERS),$(PORT_DIR)/liberty_$(corner).txt $(PORT_DIR)/netlist_$(corner).txt)
PORT_TIMING := sta -no_init -exit scripts/port_timing.tcl
export PORT_OCV

check-views: $(PORT_TABLES)
	tclsh scripts/compare_port_timing.tcl $(PORT_TOLERANCE) $(PORT_TABLES) 2>&1 | tee $(PORT_DIR)/compare.log

$(PORT_DIR)/liberty_%.txt: FORCE
	mkdir -p $(@D)
	PORT_VIEW=liberty PORT_CORNER=$* PORT_TABLE=$@ PORT_LIBERTY=views/$(DESIGN)_$*.lib \
	    PORT_LIBERTY_EARLY=views/$(DESIGN)_$*_early.lib \
	    PORT_SDC=views/$(DESIGN)_func_$*.sdc $(PORT_TIMING) 2>&1 | tee $(PORT_DIR)/liberty_$*.log

$(PORT_DIR)/netlist_%.txt: $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef FORCE
	mkdir -p $(@D)
	PORT_VIEW=netlist PORT_CORNER=$* PORT_TABLE=$@ PORT_NETLIST=$(BUILD_DIR)/final.v \
	    PORT_SPEF=$(BUILD_DIR)/final.spef PORT_SDC=views/$(DESIGN)_func_$*.sdc \
	    $(PORT_TIMING) 2>&1 | tee $(PORT_DIR)/netlist_$*.log

# The comparison must fail on a copy of the SS view whose setup arc at s_axis_rx_tvalid
# is 20 ps later, and on a copy of the early SS view whose clock-to-output arc at
# m_axis_eq_tvalid is 20 ps earlier, and name that arc each time.
check-views-bad: $(PORT_DIR)/netlist_SS.txt
	tclsh scripts/make_liberty_bad.tcl views/$(DESIGN)_SS.lib $(PORT_DIR)/bad/$(DESIGN)_SS.lib s_axis_rx_tvalid 20
	tclsh scripts/make_liberty_bad.tcl views/$(DESIGN)_SS_early.lib $(PORT_DIR)/bad/$(DESIGN)_SS_early.lib \
	    m_axis_eq_tvalid -20 rising_edge
	PORT_VIEW=liberty PORT_CORNER=SS PORT_TABLE=$(PORT_DIR)/bad/liberty_SS.txt \
	    PORT_LIBERTY=$(PORT_DIR)/bad/$(DESIGN)_SS.lib PORT_LIBERTY_EARLY=views/$(DESIGN)_SS_early.lib \
	    PORT_SDC=views/$(DESIGN)_func_SS.sdc \
	    $(PORT_TIMING) > $(PORT_DIR)/bad/liberty_SS.log 2>&1
	PORT_VIEW=liberty PORT_CORNER=SS PORT_TABLE=$(PORT_DIR)/bad/liberty_SS_early.txt \
	    PORT_LIBERTY=views/$(DESIGN)_SS.lib PORT_LIBERTY_EARLY=$(PORT_DIR)/bad/$(DESIGN)_SS_early.lib \
	    PORT_SDC=views/$(DESIGN)_func_SS.sdc \
	    $(PORT_TIMING) > $(PORT_DIR)/bad/liberty_SS_early.log 2>&1
	for view in liberty_SS liberty_SS_early; do \
	    if tclsh scripts/compare_port_timing.tcl $(PORT_TOLERANCE) $(PORT_DIR)/bad/$$view.txt \
	        $(PORT_DIR)/netlist_SS.txt > $(PORT_DIR)/bad/compare_$$view.log; then \
	        cat $(PORT_DIR)/bad/compare_$$view.log; \
	        echo "check-views-bad: the comparison passed $$view with one arc moved"; exit 1; fi; \
	    cat $(PORT_DIR)/bad/compare_$$view.log; \
	done
	grep -q '^MISS setup s_axis_rx_tvalid:' $(PORT_DIR)/bad/compare_liberty_SS.log
	grep -q '^MISS hold m_axis_eq_tvalid:' $(PORT_DIR)/bad/compare_liberty_SS_early.log

# Pins, port delays, clock insertion and clock pin loads of the committed views, for the
# integration notes
view-figures:
	python3 scripts/view_figures.py views

# Port-register spread by corner, hold buffers and their power at TT in one database
# (TREE_ODB), with extracted parasitics when TREE_SPEF names them. TREE_CORNER=TT in
# the environment gives the spread at TT in place of SS and FF. HOLD_VCD with
# HOLD_VCD_SCOPE gives the power the workload's activity.
TREE_ODB ?= $(BUILD_DIR)/cts.odb
TREE_SPEF ?=

tree-figures:
	TREE_ODB=$(TREE_ODB) TREE_SPEF=$(TREE_SPEF) $(OPENROAD) scripts/tree_figures.tcl
	HOLD_ODB=$(TREE_ODB) HOLD_SPEF=$(TREE_SPEF) $(OPENROAD) scripts/hold_buffer_power.tcl

# The five worst setup paths at SS and hold paths at FF in func, from the final
# database and its parasitics
worst-paths: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	PATHS_ODB=$(BUILD_DIR)/final.odb PATHS_SPEF=$(BUILD_DIR)/final.spef $(OPENROAD) scripts/worst_paths.tcl 2>&1 | tee $(BUILD_DIR)/logs/worst_paths.log

# Supply feed points for sign-off's IR-drop check, from the power grid. The output
# replaces the [power.sources] table at the end of the sign-off configuration.
power-sources: $(BUILD_DIR)/pdn.odb
	SOURCES_ODB=$< $(OPENROAD) scripts/bump_sources.tcl 2>&1 | sed -n '/^\[power.sources\]/,$$p' > $(BUILD_DIR)/power_sources.toml
	cat $(BUILD_DIR)/power_sources.toml

# The whole sign-off run is recorded, and runs even when an own check has failed, so
# that its report is still written. The target then fails if either did. It builds the
# views but leaves views/ as committed, so that sign-off compares the two.
SIGNOFF_CHECKS ?= scan-flush scan-flush-broken own-checks
SIGNOFF_RUN ?= signoff run signoff/$(DESIGN).toml --record --out build/signoff/$(DESIGN)

signoff: $(VIEWS) $(MACRO_VIEWS)
	$(MAKE) signoff-gate

signoff-gate:
	@checks=0; run=0; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || checks=$$?; \
	$(SIGNOFF_RUN) || run=$$?; \
	if [ $$checks -ne 0 ]; then echo "signoff: an own check failed (make exit $$checks)"; fi; \
	if [ $$run -ne 0 ]; then echo "signoff: the sign-off run failed (exit $$run)"; fi; \
	[ $$checks -eq 0 ] && [ $$run -eq 0 ]

# The gate must fail when an own check fails although sign-off passes, and pass when
# both pass. Stand-in targets take the checks' and the run's place.
signoff-gate-bad:
	@if $(MAKE) --no-print-directory signoff-gate SIGNOFF_CHECKS=gate-check-fails SIGNOFF_RUN=true; then \
	    echo "signoff-gate-bad: the gate passed with an own check failing"; exit 1; fi
	@$(MAKE) --no-print-directory signoff-gate SIGNOFF_CHECKS=gate-check-passes SIGNOFF_RUN=true \
	    || { echo "signoff-gate-bad: the gate failed with every check passing"; exit 1; }
	@if $(MAKE) --no-print-directory signoff-gate SIGNOFF_CHECKS=gate-check-passes SIGNOFF_RUN=false; then \
	    echo "signoff-gate-bad: the gate passed with the sign-off run failing"; exit 1; fi
	@echo "signoff-gate-bad: the gate failed on each bad input and passed on the good one"

gate-check-fails:
	@echo "gate-check-fails: a stand-in own check that fails"; exit 1

gate-check-passes:
	@echo "gate-check-passes: a stand-in own check that passes"
