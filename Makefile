# desman_rtsa implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# Sign-off reads the standard-cell Liberty from the kit that the flow reads (signoff/*.toml, [[corner]])
KIT_VARS = -D stdcell_lib=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

DESIGN ?= design.json
BUILD ?= build/flow
export BUILD_DIR := $(BUILD)

# Top and sources from the design description; a source entry may be a pattern
export DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])' 2>/dev/null)
export RTL_FILES := $(shell python3 -c 'import glob, json; \
  files = [name for entry in json.load(open("$(DESIGN)"))["files"] for name in sorted(glob.glob(entry)) or [entry]]; \
  print(" ".join(dict.fromkeys(files)))' 2>/dev/null)

# Synthesis targets the core clock
export CLOCK_PERIOD_PS ?= 7142

# Core outline in sites (0.48 um) and rows (3.78 um), frozen at RTL freeze from the routed base netlist
# (scripts/outline.py on final-t12-count). With "auto" the floorplan sizes the core for UTILIZATION once the tree
# and repair have added GROWTH percent to the cells, as every run before the freeze did.
export CORE_SITES ?= 4608
export CORE_ROWS ?= 366
export UTILIZATION ?= 52
export GROWTH ?= 12

# Global placement target density
export PLACE_DENSITY ?= 0.55

# Repair margins after the tree and at global route (ns), and the hold margin of the final stage and its ECO
export SETUP_MARGIN ?= 0.05
export HOLD_MARGIN ?= 0.08
export FINAL_HOLD_MARGIN ?= 0.06

# The ECO on the extracted final database in both modes (flow/eco_extracted.tcl) ends the final stage (1); the
# drop runs it as a stage of its own instead (0)
FINAL_EXTRACTED_ECO ?= 1
FINAL_ECO_SETUP_MARGIN ?= 0.25

# Global route capacity taken off Metal2, Metal3, Metal4 and Metal5. The lower layers keep more back for the
# detailed router, which spends most of its time on crowded Metal2 and Metal3 pin access. With 0.65 and 0.5 the
# router still had overflow after 64 extra iterations.
export ROUTE_ADJUSTMENT ?= 0.5 0.4 0.15 0.15

# The flow times and repairs the functional mode, in which the scan paths between registers are timed too.
# The final timing reports both modes.
export FLOW_SDC ?= constraints/func.sdc
export SHIFT_SDC ?= constraints/shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC_FILES := $(FLOW_SDC) constraints/environment.sdc

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit
KLAYOUT := klayout -b
LOG = $(BUILD)/logs
TIME = /usr/bin/time -f '%e s' -o $(LOG)/$(1).time

COMMON := flow/config.tcl
SETUP := $(COMMON) flow/setup.tcl

.PHONY: synth floorplan pdn place cts grt route final flow checks ci-flow check-faults early clean clean-layout FORCE

synth: $(BUILD)/synth.v $(BUILD)/reports/synth_units.txt
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds
flow: synth checks final

# Stage inputs by content. A stage's digest holds its settings and a checksum of each file that it reads, and is
# rewritten only when that changes. A fresh checkout dates every file anew while the build folder stays, so file
# dates alone must restart nothing. A stage also follows the database of the stage before it.
STAMPS = $(BUILD)/stamps
$(STAMPS)/%.digest: FORCE
	@mkdir -p $(@D)
	@{ echo '$(VARS_$*)'; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

VARS_synth = $(DESIGN_TOP) $(RTL_FILES) $(CLOCK_PERIOD_PS)
INPUTS_synth = $(RTL_FILES) $(COMMON) flow/synth.tcl flow/abc_delay.script
VARS_synth_units = $(VARS_synth)
INPUTS_synth_units = $(INPUTS_synth) flow/unit_report.py
VARS_floorplan = $(CORE_SITES) $(CORE_ROWS) $(UTILIZATION) $(GROWTH)
INPUTS_floorplan = $(SETUP) flow/plan.tcl flow/spares.tcl $(FLOORPLAN_SCRIPT) $(FLOORPLAN_FROM)
INPUTS_pdn = $(SETUP) flow/pdn.tcl
VARS_place = $(PLACE_DENSITY) $(FLOW_SDC)
INPUTS_place = $(SETUP) flow/plan.tcl flow/place.tcl flow/scan.tcl $(FLOW_SDC_FILES) $(filter-out flow/place.tcl,$(PLACE_SCRIPT))
VARS_cts = $(FLOW_SDC) $(SETUP_MARGIN) $(HOLD_MARGIN)
INPUTS_cts = $(SETUP) flow/eco.tcl flow/cts.tcl $(FLOW_SDC_FILES)
VARS_grt = $(FLOW_SDC) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTE_ADJUSTMENT)
INPUTS_grt = $(SETUP) flow/diodes.tcl flow/grt.tcl $(FLOW_SDC_FILES)
INPUTS_route = $(SETUP) flow/route.tcl
VARS_final = $(FLOW_SDC) $(SHIFT_SDC) $(FINAL_HOLD_MARGIN) $(FINAL_EXTRACTED_ECO) $(FINAL_ECO_SETUP_MARGIN) $(ROUTE_ADJUSTMENT)
INPUTS_final = $(SETUP) flow/diodes.tcl flow/eco.tcl flow/extract.tcl flow/final.tcl flow/eco_final.tcl flow/eco_extracted.tcl \
  flow/fill.tcl flow/final_timing.tcl $(SDC_FILES)
INPUTS_gds = flow/gds.py flow/layout_image.py
INPUTS_check_flow = $(SETUP) flow/plan.tcl flow/check_flow.tcl $(SDC_FILES)
VARS_check_floorplan = $(VARS_floorplan)
INPUTS_check_floorplan = $(SETUP) flow/plan.tcl flow/check_floorplan.tcl flow/density_map.py

# Synthesis, flat for the netlist and by module for the unit counts
$(BUILD)/synth.v: $(STAMPS)/synth.digest
	@mkdir -p $(LOG)
	@test -n "$(DESIGN_TOP)" || { echo "no top module in $(DESIGN)"; exit 1; }
	$(call TIME,synth) $(YOSYS) -l $(LOG)/synth.log -c flow/synth.tcl

$(BUILD)/reports/synth_units.txt: $(STAMPS)/synth_units.digest
	@mkdir -p $(LOG) $(BUILD)/units
	$(call TIME,synth_units) env BUILD_DIR=$(BUILD)/units SYNTH_UNITS=1 \
	  $(YOSYS) -l $(LOG)/synth_units.log -c flow/synth.tcl
	python3 flow/unit_report.py $(BUILD)/units/reports/synth_units_stat.json --top $(DESIGN_TOP) \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $@

# Physical stages. A revision built in another's floorplan names that revision's final database as
# FLOORPLAN_FROM and a floorplan script that reads it, and may place with a script of its own.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PLACE_SCRIPT ?= flow/place.tcl
FLOORPLAN_FROM ?=
export FLOORPLAN_FROM
$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan.digest $(FLOORPLAN_FROM)
	$(call TIME,floorplan) $(OPENROAD) -log $(LOG)/floorplan.log $(FLOORPLAN_SCRIPT) > $(LOG)/floorplan.out

$(BUILD)/2_pdn.odb: $(BUILD)/1_floorplan.odb $(STAMPS)/pdn.digest
	$(call TIME,pdn) $(OPENROAD) -log $(LOG)/pdn.log flow/pdn.tcl > $(LOG)/pdn.out

$(BUILD)/3_place.odb: $(BUILD)/2_pdn.odb $(STAMPS)/place.digest
	$(call TIME,place) $(OPENROAD) -log $(LOG)/place.log $(PLACE_SCRIPT) > $(LOG)/place.out

# Clock trees and timing repair, global routing with its repair, detailed routing
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(STAMPS)/cts.digest
	$(call TIME,cts) $(OPENROAD) -log $(LOG)/cts.log flow/cts.tcl > $(LOG)/cts.out

# The congestion excerpt is the router's last usage table, kept also when the route fails
$(BUILD)/5_grt.odb: $(BUILD)/4_cts.odb $(STAMPS)/grt.digest
	$(call TIME,grt) $(OPENROAD) -log $(LOG)/grt.log flow/grt.tcl > $(LOG)/grt.out \
	  || { sed -n '/Final congestion report/,/^Total/p' $(LOG)/grt.log > $(BUILD)/reports/5_grt_congestion.txt; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(LOG)/grt.log | tail -n 12 > $(BUILD)/reports/5_grt_congestion.txt

$(BUILD)/5_route.odb: $(BUILD)/5_grt.odb $(STAMPS)/route.digest
	$(call TIME,route) $(OPENROAD) -log $(LOG)/route.log flow/route.tcl > $(LOG)/route.out

# Repair on extracted parasitics, fill, the final database, DEF and netlist, then an ECO on the extracted final
# database (port-register clocks, SRAM input slew), the ECO on its extracted result in each mode (SRAM input slew,
# setup, hold to 60 ps) and the timing of both modes on extracted parasitics. Extraction runs in sessions of its
# own, because it drops the router's patches.
$(BUILD)/6_final.odb: $(BUILD)/5_route.odb $(STAMPS)/final.digest
	$(call TIME,extract_route) env EXTRACT_STAGE=5_route \
	  $(OPENROAD) -log $(LOG)/extract_route.log flow/extract.tcl > $(LOG)/extract_route.out
	$(call TIME,final) $(OPENROAD) -log $(LOG)/final.log flow/final.tcl > $(LOG)/final.out
	$(call TIME,extract_final) env EXTRACT_STAGE=6_final \
	  $(OPENROAD) -log $(LOG)/extract_final.log flow/extract.tcl > $(LOG)/extract_final.out
	$(call TIME,eco) $(OPENROAD) -log $(LOG)/eco.log flow/eco_final.tcl > $(LOG)/eco.out
	$(call TIME,extract_eco) env EXTRACT_STAGE=6_final \
	  $(OPENROAD) -log $(LOG)/extract_eco.log flow/extract.tcl > $(LOG)/extract_eco.out
	if [ "$(FINAL_EXTRACTED_ECO)" = 1 ]; then for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(FLOW_SDC) || echo $(SHIFT_SDC)); \
	  $(call TIME,eco_$$mode) env ECO_FROM=$(BUILD) ECO_SDC=$$sdc ECO_PREFIX=final_eco ECO_SETUP_MARGIN=$(FINAL_ECO_SETUP_MARGIN) \
	    $(OPENROAD) -log $(LOG)/eco_$$mode.log flow/eco_extracted.tcl > $(LOG)/eco_$$mode.out || exit 1; \
	  $(call TIME,extract_eco_$$mode) env EXTRACT_STAGE=6_final \
	    $(OPENROAD) -log $(LOG)/extract_eco_$$mode.log flow/extract.tcl > $(LOG)/extract_eco_$$mode.out || exit 1; done; fi
	$(call TIME,final_func) env TIMING_SDC=$(FLOW_SDC) \
	  $(OPENROAD) -log $(LOG)/final_func.log flow/final_timing.tcl > $(LOG)/final_func.out
	$(call TIME,final_shift) env TIMING_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) -log $(LOG)/final_shift.log flow/final_timing.tcl > $(LOG)/final_shift.out

# Stream-out with the kit's layer map and the cells' and SRAMs' layouts, and a picture of the routed block
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(STAMPS)/gds.digest
	$(call TIME,gds) $(KLAYOUT) -rd def_file=$(BUILD)/6_final.def -rd out=$@ -rd log=$(BUILD)/reports/6_gds.txt \
	  -rd pdk=$(PDK_ROOT)/ihp-sg13g2 -r flow/gds.py > $(LOG)/gds.log 2>&1
	$(call TIME,image) $(KLAYOUT) -rd gds=$@ -rd out=$(BUILD)/reports/6_layout.png \
	  -rd pdk=$(PDK_ROOT)/ihp-sg13g2 -r flow/layout_image.py > $(LOG)/image.log 2>&1

# Checks on the placed design, the constraints in both modes. Each writes its report, and a stamp when it passes.
MODES := func shift
$(BUILD)/reports/check_flow_%.pass: $(BUILD)/3_place.odb $(STAMPS)/check_flow.digest
	rm -f $@
	$(call TIME,check_flow_$*) env CHECK_SDC=constraints/$*.sdc \
	  $(OPENROAD) -log $(LOG)/check_flow_$*.log flow/check_flow.tcl > /dev/null
	touch $@

$(BUILD)/reports/check_floorplan.pass: $(BUILD)/3_place.odb $(STAMPS)/check_floorplan.digest
	rm -f $@
	$(call TIME,check_floorplan) $(OPENROAD) -log $(LOG)/check_floorplan.log flow/check_floorplan.tcl > /dev/null \
	  || { python3 flow/density_map.py $(BUILD)/reports/density.csv --out $(BUILD)/reports/density.png; exit 1; }
	python3 flow/density_map.py $(BUILD)/reports/density.csv --out $(BUILD)/reports/density.png
	touch $@

# No register before an input of the window, mask or count memories may have an asynchronous clear in operation,
# so that a core reset never switches such an input between clock edges
$(BUILD)/reports/memory_reset.pass: $(BUILD)/synth.v scripts/memory_reset_check.py
	rm -f $@
	$(call TIME,memory_reset) python3 scripts/memory_reset_check.py $(BUILD)/synth.v --build $(BUILD)/memory_reset \
	  --report $(BUILD)/reports/memory_reset.txt > $(LOG)/memory_reset.log
	touch $@

checks: $(foreach mode,$(MODES),$(BUILD)/reports/check_flow_$(mode).pass) $(BUILD)/reports/check_floorplan.pass \
  $(BUILD)/reports/memory_reset.pass

# The two synthesis runs are single-threaded in ABC, so they run side by side
ci-flow:
	$(MAKE) --no-print-directory -j2 synth
	$(MAKE) --no-print-directory checks
	@cat $(BUILD)/reports/synth_units.txt $(BUILD)/reports/3_place_timing.txt
	@for mode in $(MODES); do tail -1 $(BUILD)/reports/check_flow_$$mode.txt; done
	@sed -n '2,20p' $(BUILD)/reports/check_floorplan.txt
	@tail -n 1 $(BUILD)/reports/memory_reset.txt
	@for stage in synth synth_units floorplan pdn place check_flow_func check_flow_shift check_floorplan memory_reset; do \
	  printf '%-18s %s\n' $$stage "$$(cat $(LOG)/$$stage.time 2>/dev/null || echo 'not run')"; done

# Each check must catch its planted fault (fault:finding); a run that passes, or fails without that
# finding, is an error
FLOW_FAULTS := unmatched_sdc:sdc unconstrained:constrained macro_overlap:macros supply:supply
FLOORPLAN_FAULTS := utilization:utilization halo:halo pin_side:pins orientation:orientation \
  routing_layer:routing density:density seven_chains:chains unstitched:stitching lockup:domains
check-faults: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/reports/faults
	@for item in $(FLOW_FAULTS:%=flow:%) $(FLOORPLAN_FAULTS:%=floorplan:%); do \
	  IFS=: read check fault finding <<< "$$item"; \
	  report=$(BUILD)/reports/faults/check_$${check}_$$fault.txt; rm -f $$report; \
	  if env CHECK_SDC=constraints/func.sdc CHECK_FAULT=$$fault $(OPENROAD) \
	      -log $(BUILD)/reports/faults/$$fault.log flow/check_$$check.tcl > /dev/null 2>&1; then \
	    echo "check_$$check missed $$fault"; exit 1; fi; \
	  grep -q "^FAIL $$finding:" $$report || { echo "check_$$check did not report $$fault"; exit 1; }; \
	  echo "check_$$check caught $$fault: $$(grep -m1 "^FAIL $$finding:" $$report)"; done
	@if python3 scripts/memory_reset_check.py $(BUILD)/synth.v --build $(BUILD)/memory_reset --fault test_mode \
	    > $(BUILD)/reports/faults/memory_reset_test_mode.txt 2>&1; then echo "memory_reset missed test_mode"; exit 1; fi
	@echo "memory_reset caught test_mode: $$(grep -m1 '^FAIL memory resets:' $(BUILD)/reports/faults/memory_reset_test_mode.txt)"

# Constraints and taps of the placed design, by sign-off's early run
early: $(BUILD)/3_place.odb
	signoff run signoff/desman_rtsa.toml $(KIT_VARS) --early $(BUILD)/3_place.odb --out $(BUILD)/early

# Timing and layout checks of the final database, by sign-off
signoff-layout: $(BUILD)/6_final.gds
	signoff run signoff/desman_rtsa.toml $(KIT_VARS) --only timing,layout --out $(BUILD)/so_layout

# clean-layout keeps synthesis and placement, so the flow restarts at the clock tree
clean:
	rm -rf $(BUILD)

clean-layout:
	rm -rf $(BUILD)/4_* $(BUILD)/5_* $(BUILD)/6_* $(BUILD)/so_layout $(BUILD)/reports/[456]_* \
	  $(STAMPS)/cts.digest $(STAMPS)/grt.digest $(STAMPS)/route.digest $(STAMPS)/final.digest $(STAMPS)/gds.digest

# Continuous integration. Sign-off's function checks run beside the flow through global placement, then the
# early sign-off run judges the placed database's constraints. The last line counts the steps.
CI := build/ci
.PHONY: ci
ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/*.status
	@step() { name=$$1; shift; if "$$@" > $(CI)/$$name.log 2>&1; then echo pass > $(CI)/$$name.status; \
	  else echo fail > $(CI)/$$name.status; fi; echo "$$name: $$(cat $(CI)/$$name.status)"; }; \
	step model python3 model/rtsa_model.py; \
	step cases sh -c 'python3 tests/gen_cases.py && test -z "$$(git status --porcelain -- tests/cases)"'; \
	step function signoff run signoff/desman_rtsa.toml $(KIT_VARS) --only lock,design,bench,coverage,mutants \
	  --out $(CI)/function & \
	step flow $(MAKE) --no-print-directory ci-flow; \
	step early signoff run signoff/desman_rtsa.toml $(KIT_VARS) --early $(BUILD)/3_place.odb --out $(CI)/early; \
	wait; \
	for name in model cases function flow early; do tail -3 $(CI)/$$name.log | sed "s/^/$$name | /"; done; \
	passed=$$(cat $(CI)/*.status | grep -cx pass || true); failed=$$(cat $(CI)/*.status | grep -cvx pass || true); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

include flow/views.mk

include eco/drop.mk
