# SSU implementation flow

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR ?= build/ssu
export THREADS ?= 8
export ROUTE_THREADS ?= 12
export ROUTE_END_ITER ?= 5
export TMPDIR := /tmp

# Synthesis settings
export RTL_FILES ?= $(wildcard rtl/*.sv)
export SYNTH_VT ?= L
export FLOW_VT ?= L SL
export SYNTH_PERIOD_PS ?= 888.9
export QUEUE_DEPTH ?=

# Floorplan and placement settings
export CORE_AREA ?= 36965.9
export PLACE_DENSITY ?= 0.62
export PLACE_REPAIR_TIMING ?= 1

# Clock tree and routing settings
export HOLD_MARGIN ?= 10
# Repair waits for the routed database: hold repair on global routes reroutes the grid for every
# buffer and ran for over two hours in run-2 (runs/second_full_run.rst).
export GRT_REPAIR ?= 0
# Hold is repaired at the clock tree on placement estimates, and again after routing. The
# resizer's RSZ-3006 on run-3's route came from its broken database; on the rebuilt one hold
# repair took pr-10 from -73.0 to +10.0 ps on estimates (runs/third_full_run.rst).
export POST_ROUTE_HOLD ?= 1
export POST_ROUTE_ROUNDS ?= 3
# Setup repair after routing swaps thresholds only, so that no wire moves (runs/third_full_run.rst)
export POST_ROUTE_SETUP_SEQUENCE ?= vt_swap
export POST_ROUTE_SETUP_MARGIN ?= 20
# Wire delay in ps on a failing path above which a net's far loads get buffers of their own
export POST_ROUTE_SPLIT_DELAY ?= 50
# Slew margin in percent over the routing loss of pr-7's rounds (runs/incremental_route.rst)
export POST_ROUTE_SLEW_MARGIN ?= 20
export POST_ROUTE_WIRE_SCALE ?= 1.2
export POST_ROUTE_MARKER_PASSES ?= 4
# Passes on the nets of shorts alone, each with the nets of the shorts that the last one left
export POST_ROUTE_SHORT_PASSES ?= 4
# Threshold swaps on the final route keep this much slack of the other check (ps)
export FINAL_SWAP_HOLD_GUARD ?= 15
export FINAL_SWAP_SETUP_GUARD ?= 30
export FINAL_SWAP_PASSES ?= 6
# Early port registers are delayed until they lie within this fraction of the port window.
# At 0.5 the ingest leaf of run-4u took five buffers and came out 8 ps past the mean at SS,
# and two of its inputs then missed hold at FF by up to 3.2 ps (runs/fourth_full_run.rst).
export FINAL_REPAIR_SKEW_TARGET ?= 0.7
# Loads slower than this share of the slew limit move behind a buffer on a net over the limit
export FINAL_REPAIR_SLEW_SHARE ?= 0.8
ROUTE_ENV := FLOW_CORNERS="slow fast" FLOW_SCAN_FREE=1
# Post-route repair also loads TT, where the clock-pin slew limit applies
POST_ROUTE_ENV := $(ROUTE_ENV) FLOW_CORNERS="slow fast typical"

# Constraints by mode
export SDC_FUNC ?= constraints/ssu_func.sdc
export SDC_SHIFT ?= constraints/ssu_shift.sdc

.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -no_splash -exit
FLOW_SCRIPTS := flow/setup.tcl flow/parasitics.tcl
SIGNOFF_CONFIG := signoff/ssu.toml

.PHONY: image image-final views signoff ci ci-rtl ci-layout function fourstate check-fourstate-fault scan check-scan-fault synth floorplan place_global place cts global_route detail_route post_route clean_route final_repair final gds ci-flow early check-flow check-targets check-bad-targets reports clean

# Continuous integration: the README's test command
# The RTL checks and the layout checks share no files, so they run side by side.
ci:
	$(MAKE) -j2 ci-rtl ci-layout

ci-rtl:
	$(MAKE) function
	$(MAKE) fourstate
	$(MAKE) check-fourstate-fault

ci-layout: place
	$(MAKE) -j4 check-flow check-targets check-bad-targets early

# Bench and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/function

# Four-state reset check in Icarus, and the planted fault that must fail it
fourstate:
	tests/fourstate/run.sh $(BUILD_DIR)/fourstate

check-fourstate-fault:
	rm -rf $(BUILD_DIR)/fourstate-fault
	mkdir -p $(BUILD_DIR)/fourstate-fault
	cp -r design.json rtl model tests $(BUILD_DIR)/fourstate-fault/
	cd $(BUILD_DIR)/fourstate-fault && patch -s -p1 < tests/faults/tlast_unreset.patch
	@if $(BUILD_DIR)/fourstate-fault/tests/fourstate/run.sh $(BUILD_DIR)/fourstate-fault/out > $(BUILD_DIR)/fourstate-fault.log 2>&1; then \
	  echo "check-fourstate-fault: the planted fault passed the four-state check"; exit 1; fi
	@grep -m1 "FOURSTATE FAIL" $(BUILD_DIR)/fourstate-fault.log
	@echo "check-fourstate-fault: the planted fault failed as expected"

# Scan shift flush on the final netlist, and the cut chain that must fail it
SCAN_NETLIST ?= $(BUILD_DIR)/final.v

scan: $(SCAN_NETLIST)
	tests/scan/run.sh $(SCAN_NETLIST) $(BUILD_DIR)/scan

check-scan-fault: $(SCAN_NETLIST)
	rm -rf $(BUILD_DIR)/scan-fault
	mkdir -p $(BUILD_DIR)/scan-fault
	python3 tests/faults/scan_cut.py $(SCAN_NETLIST) $(BUILD_DIR)/scan-fault/cut.v
	@if tests/scan/run.sh $(BUILD_DIR)/scan-fault/cut.v $(BUILD_DIR)/scan-fault > $(BUILD_DIR)/scan-fault.log 2>&1; then \
	  echo "check-scan-fault: the cut chain passed the scan check"; exit 1; fi
	@grep "FAIL" $(BUILD_DIR)/scan-fault.log
	@grep -q "^SCAN FAIL" $(BUILD_DIR)/scan-fault.log
	@echo "check-scan-fault: the cut chain failed as expected"

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place_global: $(BUILD_DIR)/place_global.odb
place: $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl flow/synth_stats.py
	mkdir -p $(BUILD_DIR)
	yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl
	python3 flow/synth_stats.py $@ $(BUILD_DIR)/synth_stats.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(SDC_FUNC) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins/*.txt flow/pdn.tcl flow/scan_swap.tcl flow/passthru.tcl
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/place_global.odb: $(BUILD_DIR)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(OPENROAD) -log $(BUILD_DIR)/place_global.log flow/global_place.tcl

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place_global.odb flow/detail_place.tcl
	$(OPENROAD) -log $(BUILD_DIR)/placed.log flow/detail_place.tcl

cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detail_route: $(BUILD_DIR)/detail_route.odb
post_route: $(BUILD_DIR)/post_route.odb
clean_route: $(BUILD_DIR)/clean_route.odb
final_repair: $(BUILD_DIR)/final_repair.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb flow/cts.tcl flow/clock_level.tcl flow/clock_arrival.tcl flow/clock_report.tcl
	$(ROUTE_ENV) $(OPENROAD) -log $(BUILD_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb flow/global_route.tcl flow/routing.tcl flow/clock_level.tcl
	$(ROUTE_ENV) $(OPENROAD) -log $(BUILD_DIR)/global_route.log flow/global_route.tcl

$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb flow/detail_route.tcl
	$(ROUTE_ENV) $(OPENROAD) -log $(BUILD_DIR)/detail_route.log flow/detail_route.tcl

# Check a routed database with the router checker and route the nets of its markers again,
# at most $(5) times: $(1) is the database, $(2) the build folder, $(3) the prefix of the
# logs and reports, and $(4) 1 to keep clock wires as they are. Each pass
# ends with some router violations, shorts among them, so further passes route the nets of the
# shorts alone until none is left, at most POST_ROUTE_SHORT_PASSES times. One such pass took
# pr-12s from 3 shorts to none (runs/third_full_run.rst), and run-4t needed two
# (runs/fourth_full_run.rst).
define route_markers
	@for pass in $$(seq 1 $$(($(5) + 1))); do \
	  MARKER_DB=$(1) MARKER_REPORT=$(2)/reports/$(3)_markers_$$pass.rpt MARKER_NETS=$(2)/$(3)_nets.txt MARKER_HOLD_CLOCKS=$(4) BUILD_DIR=$(2) \
	    $(OPENROAD) -log $(2)/$(3)_check_$$pass.log flow/check_markers.tcl || exit 1; \
	  if [ ! -s $(2)/$(3)_nets.txt ]; then break; fi; \
	  if [ $$pass -gt $(5) ]; then echo "$(3): markers left after $(5) passes"; break; fi; \
	  MARKER_DB=$(1) MARKER_NETS=$(2)/$(3)_nets.txt MARKER_DRC=$(2)/reports/$(3)_drc_$$pass.rpt BUILD_DIR=$(2) \
	    $(ROUTE_ENV) $(OPENROAD) -log $(2)/$(3)_$$pass.log flow/route_markers.tcl || exit 1; \
	done; \
	report=$(2)/reports/$(3)_markers_$$pass.rpt; \
	for short_pass in $$(seq 1 $$(($(POST_ROUTE_SHORT_PASSES) + 1))); do \
	  MARKER_REPORT=$$report MARKER_NETS=$(2)/$(3)_short_nets.txt \
	    $(OPENROAD) -log $(2)/$(3)_shorts_$$short_pass.log flow/short_nets.tcl || exit 1; \
	  if [ ! -s $(2)/$(3)_short_nets.txt ]; then break; fi; \
	  if [ $$short_pass -gt $(POST_ROUTE_SHORT_PASSES) ]; then echo "$(3): shorts left after $(POST_ROUTE_SHORT_PASSES) passes"; break; fi; \
	  MARKER_DB=$(1) MARKER_NETS=$(2)/$(3)_short_nets.txt MARKER_DRC=$(2)/reports/$(3)_drc_shorts_$$short_pass.rpt BUILD_DIR=$(2) \
	    $(ROUTE_ENV) $(OPENROAD) -log $(2)/$(3)_shorts_route_$$short_pass.log flow/route_markers.tcl || exit 1; \
	  report=$(2)/reports/$(3)_markers_shorts_$$short_pass.rpt; \
	  MARKER_DB=$(1) MARKER_REPORT=$$report MARKER_NETS=$(2)/$(3)_nets.txt MARKER_HOLD_CLOCKS=$(4) BUILD_DIR=$(2) \
	    $(OPENROAD) -log $(2)/$(3)_check_shorts_$$short_pass.log flow/check_markers.tcl || exit 1; \
	done
endef

# Repair and route again in rounds until the extracted timing holds, at most POST_ROUTE_ROUNDS
# Every round starts, as the first does, from its input written as DEF and read into a new database.
$(BUILD_DIR)/post_route.odb: $(BUILD_DIR)/detail_route.odb flow/post_route.tcl flow/rebuild_db.tcl flow/extract.tcl flow/routing.tcl flow/check_wires.tcl flow/route_changes.tcl
	REBUILD_STEP=write REBUILD_INPUT=$< REBUILD_DEF=$(BUILD_DIR)/post_route_input.def $(OPENROAD) -log $(BUILD_DIR)/post_route_rebuild.log flow/rebuild_db.tcl
	REBUILD_STEP=read REBUILD_DEF=$(BUILD_DIR)/post_route_input.def REBUILD_OUTPUT=$(BUILD_DIR)/post_route_input.odb $(OPENROAD) -log $(BUILD_DIR)/post_route_rebuild_read.log flow/rebuild_db.tcl
	EXTRACT_DB=$(BUILD_DIR)/post_route_input.odb EXTRACT_SPEF=$(BUILD_DIR)/post_route_before.spef $(OPENROAD) -log $(BUILD_DIR)/post_route_extract.log flow/extract.tcl
	$(POST_ROUTE_ENV) POST_ROUTE_INPUT=$(BUILD_DIR)/post_route_input.odb POST_ROUTE_ROUND=1 $(OPENROAD) -log $(BUILD_DIR)/post_route.log flow/post_route.tcl
	@for round in $$(seq 2 $(POST_ROUTE_ROUNDS)); do \
	  REBUILD_STEP=write REBUILD_INPUT=$@ REBUILD_DEF=$(BUILD_DIR)/post_route_input.def $(OPENROAD) -log $(BUILD_DIR)/post_route_rebuild_$$round.log flow/rebuild_db.tcl || exit 1; \
	  REBUILD_STEP=read REBUILD_DEF=$(BUILD_DIR)/post_route_input.def REBUILD_OUTPUT=$(BUILD_DIR)/post_route_input.odb $(OPENROAD) -log $(BUILD_DIR)/post_route_rebuild_read_$$round.log flow/rebuild_db.tcl || exit 1; \
	  EXTRACT_DB=$(BUILD_DIR)/post_route_input.odb EXTRACT_SPEF=$(BUILD_DIR)/post_route_before.spef $(OPENROAD) -log $(BUILD_DIR)/post_route_extract_$$round.log flow/extract.tcl || exit 1; \
	  $(POST_ROUTE_ENV) POST_ROUTE_INPUT=$(BUILD_DIR)/post_route_input.odb POST_ROUTE_ROUND=$$round $(OPENROAD) -log $(BUILD_DIR)/post_route_$$round.log flow/post_route.tcl || exit 1; \
	  if grep -q "timing met on the routed wires" $(BUILD_DIR)/post_route_$$round.log; then break; fi; \
	done

# Route the nets of the router checker's markers again, at most POST_ROUTE_MARKER_PASSES times.
# Clock nets keep their wires: pr-11's marker pass routed a leaf net again as a signal net, and
# 20 clock pins on it rose to 123.7 ps of slew at TT (runs/third_full_run.rst).
$(BUILD_DIR)/clean_route.odb: $(BUILD_DIR)/post_route.odb flow/markers.tcl flow/check_markers.tcl flow/route_markers.tcl flow/short_nets.tcl flow/route_changes.tcl
	cp $< $@
	$(call route_markers,$@,$(BUILD_DIR),clean_route,1,$(POST_ROUTE_MARKER_PASSES))

# Last repairs on the clean route: early port registers get a delayed leaf, and the slow
# loads of nets over the slew limit a buffer, with every other wire held. The marker check
# that follows routes the nets of shorts only.
$(BUILD_DIR)/final_repair_routed.odb: $(BUILD_DIR)/clean_route.odb flow/final_repair.tcl flow/clock_arrival.tcl flow/extract.tcl flow/routing.tcl flow/check_wires.tcl flow/route_changes.tcl
	EXTRACT_DB=$< EXTRACT_SPEF=$(BUILD_DIR)/final_repair_before.spef $(OPENROAD) -log $(BUILD_DIR)/final_repair_extract.log flow/extract.tcl
	$(ROUTE_ENV) $(OPENROAD) -log $(BUILD_DIR)/final_repair.log flow/final_repair.tcl

$(BUILD_DIR)/final_repair.odb: $(BUILD_DIR)/final_repair_routed.odb flow/markers.tcl flow/check_markers.tcl flow/route_markers.tcl flow/short_nets.tcl flow/route_changes.tcl
	cp $< $@
	$(call route_markers,$@,$(BUILD_DIR),final_repair,1,0)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final_repair.odb flow/final.tcl flow/final_swap.tcl flow/netlist.tcl
	$(ROUTE_ENV) $(OPENROAD) -log $(BUILD_DIR)/final.log flow/final.tcl
	$(ROUTE_ENV) $(OPENROAD) -log $(BUILD_DIR)/final_swap.log flow/final_swap.tcl

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.sh
	flow/gds.sh

# Hand-off views, one corner a session so that each model keeps its own delays
views: $(BUILD_DIR)/views/ssu_slow.lib $(BUILD_DIR)/views/ssu_fast.lib $(BUILD_DIR)/views/ssu_typical.lib

$(BUILD_DIR)/views/ssu_%.lib: $(BUILD_DIR)/final.gds flow/views.tcl
	FLOW_CORNERS=$* $(OPENROAD) -log $(BUILD_DIR)/views_$*.log flow/views.tcl

# The final stage writes the netlist, DEF and parasitics beside the database
$(BUILD_DIR)/final.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb ;

# Full sign-off from the RTL: layout to GDS, the project's own checks, the sign-off command, then the ECO
# Every step runs even after a failure, so that one run shows every miss, and the target fails at the end.
signoff: views
	@status=0; \
	$(MAKE) fourstate check-fourstate-fault scan check-scan-fault || status=1; \
	CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) -log $(BUILD_DIR)/check_targets_final.log flow/check_targets.tcl > /dev/null; \
	grep -q "check_targets: every target met" $(BUILD_DIR)/check_targets_final.log || { grep FAIL $(BUILD_DIR)/check_targets_final.log; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) -D build_dir=$(BUILD_DIR) || status=1; \
	$(MAKE) eco-signoff || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one check failed, see above"; fi; \
	exit $$status

# Checks on the globally placed database
CHECK_DB ?= $(BUILD_DIR)/placed.odb

check-flow: $(CHECK_DB)
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  log=$(BUILD_DIR)/check_flow_$$(basename $$sdc .sdc).log; \
	  CHECK_DB=$(CHECK_DB) CHECK_SDC=$$sdc $(OPENROAD) -log $$log flow/check_flow.tcl > /dev/null || { grep -E "FAIL|Error|unconstrained:" $$log; exit 1; }; \
	  if grep -E "\[WARNING STA-[0-9]+\].*(not found|no valid objects)" $$log; then \
	    echo "check-flow: a constraint in $$sdc matches nothing"; exit 1; fi; \
	  grep -E "^(pass|FAIL)" $$log; \
	done

check-targets: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(BUILD_DIR)/check_targets.log flow/check_targets.tcl
	@grep -q "check_targets: every target met" $(BUILD_DIR)/check_targets.log

# The bad floorplan must fail the target check
check-bad-targets: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) BAD_DB=$(BUILD_DIR)/bad_floorplan.odb $(OPENROAD) -log $(BUILD_DIR)/bad_floorplan.log tests/cases/bad_floorplan.tcl
	@if CHECK_DB=$(BUILD_DIR)/bad_floorplan.odb $(OPENROAD) -log $(BUILD_DIR)/check_bad_targets.log flow/check_targets.tcl > /dev/null; then \
	  echo "check-bad-targets: the bad floorplan passed the target check"; exit 1; fi
	@grep "FAIL" $(BUILD_DIR)/check_bad_targets.log
	@echo "check-bad-targets: the bad floorplan failed as expected"

# Synthesis through placement with its checks
ci-flow: place
	$(MAKE) -j3 check-flow check-targets check-bad-targets

# Early sign-off on the placed database
EARLY_DB ?= $(BUILD_DIR)/placed.odb
early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) -D build_dir=$(BUILD_DIR) --early $(EARLY_DB) --out $(BUILD_DIR)/early

# Pictures of the placed and routed layout
image: $(BUILD_DIR)/placed.png
$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/image.tcl flow/image_view.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ xvfb-run -a openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD_DIR)/image.log 2>&1

image-final: $(BUILD_DIR)/final.png
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.odb flow/image.tcl flow/image_view.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ xvfb-run -a openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD_DIR)/image_final.log 2>&1

clean:
	rm -rf $(BUILD_DIR)

# ---------------------------------------------------------------------------
# ECO revision
# ---------------------------------------------------------------------------

# A patched copy of the sources, beside an unpatched copy of the RTL
ECO_DIR ?= build/ssu_eco
ECO_SRC := $(ECO_DIR)/src
ECO_BASE := $(ECO_DIR)/base
ECO_CONFIG := signoff/ssu_eco.toml
ECO_VARS = -D eco_dir=$(ECO_DIR) -D base_dir=$(BUILD_DIR)

.PHONY: eco-src eco-function eco-synth eco-prove

eco-src:
	rm -rf $(ECO_SRC) $(ECO_BASE)
	mkdir -p $(ECO_SRC) $(ECO_BASE)
	cp -r design.json rtl model tb tests $(ECO_SRC)/
	cp -r rtl $(ECO_BASE)/
	@for patch in eco/*.patch; do \
	  echo "eco-src: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/relocate.py $(ECO_SRC)/design.json $(ECO_SRC)

$(ECO_SRC)/design.json:
	$(MAKE) eco-src

# Bench on the patched copy
eco-function: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) $(ECO_VARS) --only lock,design,bench --out $(ECO_DIR)/function

# Both copies through the same synthesis, then the registers and cones that differ.
# The comparison with the base layout's netlist also shows what changed in the base since it was built.
eco-synth: $(ECO_SRC)/design.json
	BUILD_DIR=$(ECO_BASE) RTL_FILES="$$(ls $(ECO_BASE)/rtl/*.sv)" yosys -q -l $(ECO_BASE)/synth.log -c flow/synth.tcl
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv)" yosys -q -l $(ECO_DIR)/synth.log -c flow/synth.tcl
	python3 flow/synth_stats.py $(ECO_BASE)/synth.v $(ECO_BASE)/synth_stats.txt
	python3 flow/synth_stats.py $(ECO_DIR)/synth.v $(ECO_DIR)/synth_stats.txt
	python3 eco/cone_diff.py $(ECO_BASE)/synth.v $(ECO_DIR)/synth.v > $(ECO_DIR)/cone_diff.txt
	python3 eco/cone_diff.py $(BUILD_DIR)/synth.v $(ECO_DIR)/synth.v > $(ECO_DIR)/cone_diff_layout.txt
	@sed -n '/^Summary/,$$p' $(ECO_DIR)/cone_diff.txt

# Base and ECO issue units proved equal for starts of 1 and above
eco-prove: $(ECO_SRC)/design.json
	python3 eco/prove_issue.py $(ECO_BASE)/rtl/ssu_issue.sv $(ECO_SRC)/rtl/ssu_issue.sv $(ECO_DIR)/prove

# ECO layout: the change applied by script to a copy of the base revision's routed database.
# The copy is taken once, so the base is never rebuilt from here. Remove $(ECO_DIR)/start
# to take a newer base.
ECO_START := $(ECO_DIR)/start

.PHONY: eco eco-views eco-frozen eco-equiv eco-scan eco-signoff
.PRECIOUS: $(ECO_START)/%

eco: $(ECO_DIR)/final.gds

$(ECO_START)/%:
	@test -f $(BUILD_DIR)/$* || { echo "eco: $(BUILD_DIR)/$* is missing, build the base layout first"; exit 1; }
	mkdir -p $(ECO_START)
	cp $(BUILD_DIR)/$* $@

$(ECO_DIR)/change/change.tcl: $(ECO_START)/final.v eco/derive_change.py
	python3 eco/derive_change.py $(ECO_START)/final.v $(ECO_DIR)/change

$(ECO_DIR)/eco_routed.odb: $(ECO_START)/final.odb $(ECO_START)/final.spef $(ECO_START)/bands.tcl $(ECO_DIR)/change/change.tcl flow/eco.tcl flow/eco_endpoints.tcl flow/routing.tcl flow/check_wires.tcl flow/route_changes.tcl $(FLOW_SCRIPTS)
	BUILD_DIR=$(ECO_START) ECO_DIR=$(ECO_DIR) $(ROUTE_ENV) $(OPENROAD) -log $(ECO_DIR)/eco.log flow/eco.tcl

$(ECO_DIR)/eco_clean.odb: $(ECO_DIR)/eco_routed.odb flow/markers.tcl flow/check_markers.tcl flow/route_markers.tcl flow/short_nets.tcl flow/route_changes.tcl
	cp $< $@
	$(call route_markers,$@,$(ECO_DIR),eco_clean,1,$(POST_ROUTE_MARKER_PASSES))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_clean.odb flow/eco_final.tcl flow/eco_swap.tcl flow/eco_endpoints.tcl flow/netlist.tcl
	BUILD_DIR=$(ECO_START) ECO_DIR=$(ECO_DIR) $(ROUTE_ENV) $(OPENROAD) -log $(ECO_DIR)/eco_final.log flow/eco_final.tcl
	BUILD_DIR=$(ECO_START) ECO_DIR=$(ECO_DIR) $(ROUTE_ENV) $(OPENROAD) -log $(ECO_DIR)/eco_swap.log flow/eco_swap.tcl

$(ECO_DIR)/final.v $(ECO_DIR)/final.def $(ECO_DIR)/final.spef $(ECO_DIR)/final.sdc: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.sh
	BUILD_DIR=$(ECO_DIR) flow/gds.sh

# Hand-off views of the ECO revision, one corner a session as for the base
eco-views: $(ECO_DIR)/views/ssu_slow.lib $(ECO_DIR)/views/ssu_fast.lib $(ECO_DIR)/views/ssu_typical.lib

$(ECO_DIR)/views/ssu_%.lib: $(ECO_DIR)/final.gds flow/views.tcl
	BUILD_DIR=$(ECO_DIR) FLOW_CORNERS=$* $(OPENROAD) -log $(ECO_DIR)/views_$*.log flow/views.tcl

# Checks of the ECO layout: frozen items and size, equivalence with the patched RTL, scan flush
eco-frozen: $(ECO_DIR)/final.gds $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) $(ECO_VARS) --only frozen --out $(ECO_DIR)/frozen

eco-equiv: $(ECO_DIR)/final.odb $(ECO_SRC)/design.json
	@test -f $(ECO_DIR)/synth.v || { echo "eco-equiv: run make eco-synth first"; exit 1; }
	signoff run $(ECO_CONFIG) $(ECO_VARS) --only equiv,rtl --out $(ECO_DIR)/equiv

eco-scan: $(ECO_DIR)/final.v
	tests/scan/run.sh $(ECO_DIR)/final.v $(ECO_DIR)/scan

# ECO sign-off on the base's final database: layout, synthesis for the equivalence, scan flush, then every check.
# A start copied from another base would fail the frozen check, so the target stops first and names the folder.
eco-signoff:
	@test -f $(BUILD_DIR)/final.odb || { echo "eco-signoff: $(BUILD_DIR)/final.odb is missing, build the base layout first"; exit 1; }
	@if [ -f $(ECO_START)/final.odb ] && ! cmp -s $(ECO_START)/final.odb $(BUILD_DIR)/final.odb; then \
	  echo "eco-signoff: $(ECO_START) holds another base than $(BUILD_DIR), remove it to start again"; exit 1; fi
	$(MAKE) eco-src
	$(MAKE) eco-synth
	$(MAKE) eco
	$(MAKE) eco-views
	$(MAKE) eco-scan
	signoff run $(ECO_CONFIG) $(ECO_VARS)
