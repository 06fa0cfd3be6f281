# Drop revision: the tracked sources with the channel-power patches, in a copy of their own, included by the Makefile

DROP := build/drop
DROP_SRC := $(DROP)/src
DROP_DESIGN := $(DROP)/design.json
DROP_BUILD ?= $(DROP)/flow
DROP_VARS = -D drop=$(DROP) -D drop_flow=$(DROP_BUILD) -D drop_final=$(DROP_ECO) -D base_flow=$(BUILD) $(KIT_VARS)
DROP_TREES := rtl tb tests model design.json constraints doc
DROP_PATCHES := eco/drop-rtl.patch $(wildcard eco/drop-bench.patch) eco/drop-constraints.patch
# The drop's shift constraints, from the patched copy; the flow repairs in func, whose file is the base's
DROP_SHIFT_SDC := $(DROP_SRC)/constraints/shift.sdc

.PHONY: drop-src drop-synth drop-function

drop-src: $(DROP_DESIGN)

# The copy follows the content of the sources and patches, as the flow's stages do, so a fresh checkout
# rebuilds nothing. A bench patch that appears or goes away changes the list, and so the digest.
$(DROP)/stamps/src.digest: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DROP_PATCHES)'; sha256sum $$(git ls-files $(DROP_TREES)) $(DROP_PATCHES) eco/drop.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "drop-src: inputs changed"; fi

# Patches must apply exactly. Fuzz is refused too, because a hunk placed by fuzz in RTL or a bench can still
# compile and be wrong. Sign-off runs from the repository root, so the copy's design description gets the copy's
# folder in front of every source, bench and data path.
$(DROP_DESIGN): $(DROP)/stamps/src.digest
	rm -rf $(DROP_SRC) $@
	mkdir -p $(DROP_SRC)
	git ls-files -z $(DROP_TREES) | xargs -0 cp --parents -t $(DROP_SRC)
	for patch in $(DROP_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(DROP_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(DROP_SRC) && python3 tests/gen_cases.py
	python3 -c 'import json, sys; source = sys.argv[1]; design = json.load(open(source + "/design.json")); \
	  moved = lambda names: [source + "/" + name for name in names or []]; bench = design["bench"]; \
	  design.update(files=moved(design["files"]), inc=moved(design["inc"])); \
	  design.update({key: moved(design[key]) for key in ["verilog"] if design.get(key)}); \
	  design.update({key: source + "/" + design[key] for key in ["spec", "model"] if design.get(key)}); \
	  bench.update(files=moved(bench["files"]), inc=moved(bench["inc"]), data=moved(bench["data"])); \
	  json.dump(design, sys.stdout, indent=2); print()' $(DROP_SRC) > $@.new
	mv $@.new $@

# The flow reads DESIGN when it starts, so synthesis runs in a make of its own once the copy stands
drop-synth: $(DROP_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(DROP_DESIGN) BUILD=$(DROP_BUILD) synth

# Sign-off reads the copy and the layouts named here, so that another DROP folder is judged as itself.
# DROP_CORES, when set, caps the cores that sign-off takes
drop-function: $(DROP_DESIGN)
	signoff run signoff/desman_rtsa-drop.toml $(DROP_VARS) --only lock,design,bench,coverage,mutants --out $(DROP)/function \
	  $(if $(DROP_CORES),-j $(DROP_CORES))

# Layout of the drop. Synthesis and every stage after the floorplan are the base's own; the floorplan takes the
# outline, rows, pins and macro places from the base's grid database, which holds them as the final one does
# (the drop's floorplan and grid databases come out byte-identical from either), so the two revisions are laid
# out side by side. The grid script builds the same grid.
# Placement runs the base's script with the global placer taken on to a lower overflow (eco/drop_place.tcl).
# The drop's first global route (on eco-base2's floorplan) overflowed by one track in seven gcells of the channel
# between persistence banks 6 and 7, on Metal3 and Metal5, so the drop takes a little less off those two layers.
DROP_ROUTE_ADJUSTMENT ?= 0.5 0.35 0.15 0.1

# The flow's final stage and its ECO repair the drop's hold to 30 ps, as in release 1.1, and the drop's own ECO
# takes it to 60 ps.
DROP_FINAL_HOLD_MARGIN ?= 0.03
DROP_FLOW = $(MAKE) --no-print-directory DESIGN=$(DROP_DESIGN) BUILD=$(DROP_BUILD) \
  FLOORPLAN_SCRIPT=eco/drop_floorplan.tcl FLOORPLAN_FROM=$(abspath $(BUILD))/2_pdn.odb PLACE_SCRIPT=eco/drop_place.tcl \
  ROUTE_ADJUSTMENT="$(DROP_ROUTE_ADJUSTMENT)" FINAL_HOLD_MARGIN=$(DROP_FINAL_HOLD_MARGIN) \
  FINAL_EXTRACTED_ECO=0

.PHONY: drop-flow drop-layout drop-eco drop-compare drop-checks drop-signoff

drop-flow: $(DROP_DESIGN) $(BUILD)/2_pdn.odb
	$(MAKE) --no-print-directory drop-layout

# The drop's layout alone, which starts no stage of the base, so that it can run beside the base's layout
drop-layout: $(DROP_DESIGN)
	@test -f $(BUILD)/2_pdn.odb || { echo "drop-layout: no base grid database $(BUILD)/2_pdn.odb"; exit 1; }
	$(DROP_FLOW) synth final
	$(MAKE) --no-print-directory drop-eco

# The drop's own ECO on the flow's final database (flow/eco_extracted.tcl: SRAM inputs that a cell drives over a
# long new wire, setup and hold in func mode, then hold in shift mode on its own extracted result), in a folder of its
# own, with the extraction, both modes' timing (the shift constraints of the drop), the stream-out and the picture
# of its result. Its result is the drop's final layout.
DROP_ECO := $(DROP)/eco
# Setup is repaired to 0.25 ns, as in the base's final stage. At 0.1 ns release 1.2's drop signed off at +0.200 ns,
# on the edge of its goal.
DROP_ECO_SETUP_MARGIN ?= 0.25
DROP_ECO_LOG := $(DROP_ECO)/logs
DROP_ECO_ENV := env BUILD_DIR=$(DROP_ECO)
DROP_ECO_TIME = /usr/bin/time -f '%e s' -o $(DROP_ECO_LOG)/$(1).time
DROP_ECO_INPUTS = $(SETUP) flow/diodes.tcl flow/extract.tcl flow/final_timing.tcl flow/gds.py flow/layout_image.py \
  flow/eco_extracted.tcl $(FLOW_SDC_FILES) $(DROP_SHIFT_SDC)

$(DROP_ECO)/stamps/eco.digest: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DROP_ROUTE_ADJUSTMENT) $(DROP_ECO_SETUP_MARGIN)'; sha256sum $(DROP_ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "drop-eco: inputs changed"; fi

$(DROP_ECO)/6_final.odb: $(DROP_BUILD)/6_final.odb $(DROP_ECO)/stamps/eco.digest
	@mkdir -p $(DROP_ECO_LOG)
	$(call DROP_ECO_TIME,eco) $(DROP_ECO_ENV) ECO_FROM=$(DROP_BUILD) ECO_SDC=$(FLOW_SDC) ECO_PREFIX=drop_eco ECO_SETUP_MARGIN=$(DROP_ECO_SETUP_MARGIN) \
	  ROUTE_ADJUSTMENT="$(DROP_ROUTE_ADJUSTMENT)" \
	  $(OPENROAD) -log $(DROP_ECO_LOG)/eco.log flow/eco_extracted.tcl > $(DROP_ECO_LOG)/eco.out
	$(call DROP_ECO_TIME,extract) $(DROP_ECO_ENV) EXTRACT_STAGE=6_final \
	  $(OPENROAD) -log $(DROP_ECO_LOG)/extract.log flow/extract.tcl > $(DROP_ECO_LOG)/extract.out
	$(call DROP_ECO_TIME,eco_shift) $(DROP_ECO_ENV) ECO_FROM=$(DROP_ECO) ECO_SDC=$(DROP_SHIFT_SDC) ECO_PREFIX=drop_eco ECO_SETUP_MARGIN=$(DROP_ECO_SETUP_MARGIN) \
	  ROUTE_ADJUSTMENT="$(DROP_ROUTE_ADJUSTMENT)" \
	  $(OPENROAD) -log $(DROP_ECO_LOG)/eco_shift.log flow/eco_extracted.tcl > $(DROP_ECO_LOG)/eco_shift.out
	$(call DROP_ECO_TIME,extract_shift) $(DROP_ECO_ENV) EXTRACT_STAGE=6_final \
	  $(OPENROAD) -log $(DROP_ECO_LOG)/extract_shift.log flow/extract.tcl > $(DROP_ECO_LOG)/extract_shift.out
	$(call DROP_ECO_TIME,final_func) $(DROP_ECO_ENV) TIMING_SDC=$(FLOW_SDC) \
	  $(OPENROAD) -log $(DROP_ECO_LOG)/final_func.log flow/final_timing.tcl > $(DROP_ECO_LOG)/final_func.out
	$(call DROP_ECO_TIME,final_shift) $(DROP_ECO_ENV) TIMING_SDC=$(DROP_SHIFT_SDC) \
	  $(OPENROAD) -log $(DROP_ECO_LOG)/final_shift.log flow/final_timing.tcl > $(DROP_ECO_LOG)/final_shift.out

$(DROP_ECO)/6_final.gds: $(DROP_ECO)/6_final.odb
	$(call DROP_ECO_TIME,gds) $(KLAYOUT) -rd def_file=$(DROP_ECO)/6_final.def -rd out=$@ \
	  -rd log=$(DROP_ECO)/reports/6_gds.txt -rd pdk=$(PDK_ROOT)/ihp-sg13g2 -r flow/gds.py > $(DROP_ECO_LOG)/gds.log 2>&1
	$(call DROP_ECO_TIME,image) $(KLAYOUT) -rd gds=$@ -rd out=$(DROP_ECO)/reports/6_layout.png \
	  -rd pdk=$(PDK_ROOT)/ihp-sg13g2 -r flow/layout_image.py > $(DROP_ECO_LOG)/image.log 2>&1

drop-eco: $(DROP_ECO)/6_final.gds

# Outline, rows, every pin and every macro of the two final databases
drop-compare: drop-flow $(BUILD)/6_final.odb
	@mkdir -p $(DROP)/reports
	env FLOORPLAN_A=$(BUILD)/6_final.odb FLOORPLAN_B=$(DROP_ECO)/6_final.odb \
	  REPORT=$(DROP)/reports/compare_floorplans.txt $(OPENROAD) scripts/compare_floorplans.tcl

# The floorplan checks and the density map by region and bin on the drop's placed design, against the drop's
# planned utilization (design review DR4, repeated with the drop netlist). They read the placed database of a
# finished flow and start no stage of it, since the flow's floorplan stage counts UTILIZATION among its inputs.
DROP_UTILIZATION := 56
drop-checks:
	@test -f $(DROP_BUILD)/3_place.odb || { echo "drop-checks: no placed drop database $(DROP_BUILD)/3_place.odb"; exit 1; }
	@mkdir -p $(DROP_BUILD)/logs $(DROP_BUILD)/reports
	status=0; env BUILD_DIR=$(DROP_BUILD) UTILIZATION=$(DROP_UTILIZATION) \
	  $(OPENROAD) -log $(DROP_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl > /dev/null || status=$$?; \
	  python3 flow/density_map.py $(DROP_BUILD)/reports/density.csv --out $(DROP_BUILD)/reports/density.png; \
	  sed -n '1,20p' $(DROP_BUILD)/reports/check_floorplan.txt; exit $$status

# The drop's whole sign-off run and the project's own scripts on its final layout, the stricter antenna probe
# among them
DROP_SIGNOFF_OUT := build/signoff/desman_rtsa-drop
DROP_SIMS := $(DROP)/sims
drop-signoff: drop-flow
	@mkdir -p $(DROP)/logs
	@step() { name=$$1; shift; if "$$@" > $(DROP)/logs/$$name.log 2>&1; then status=pass; \
	  else status=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'drop %-16s %-4s | %s\n' $$name $$status "$$(tail -n 1 $(DROP)/logs/$$name.log)"; }; failed=0; \
	step compare $(MAKE) --no-print-directory drop-compare; \
	step floorplan $(MAKE) --no-print-directory drop-checks; \
	step signoff signoff run signoff/desman_rtsa-drop.toml $(DROP_VARS) -j 8 --out $(DROP_SIGNOFF_OUT); \
	step scan_shift python3 scripts/scan_shift.py $(DROP_ECO)/6_final.odb $(DROP_BUILD)/scan_chains.json \
	  --build $(DROP_SIMS)/scan_shift; \
	step xcheck python3 scripts/xcheck.py $(DROP_ECO)/6_final.odb --build $(DROP_SIMS)/xcheck; \
	step trigger_latency python3 scripts/trigger_latency.py $(DROP_ECO)/6_final.odb \
	  --build $(DROP_SIMS)/trigger_latency; \
	step memory_reset python3 scripts/memory_reset_check.py $(DROP_ECO)/6_final.odb --build $(DROP_SIMS)/memory_reset \
	  --report $(DROP_SIMS)/memory_reset/memory_reset.txt; \
	step layout_figures env BUILD_DIR=$(DROP_ECO) FIGURES_ODB=$(DROP_ECO)/6_final.odb \
	  FIGURES_SPEF=$(DROP_ECO)/6_final UTILIZATION=$(DROP_UTILIZATION) FIGURES_REPORT=$(DROP_SIMS)/layout_figures/layout_figures.txt \
	  $(OPENROAD) scripts/layout_figures.tcl; \
	step antenna_probe python3 scripts/antenna_probe.py $(DROP_ECO)/6_final.gds --out $(DROP_SIMS)/antenna_probe; \
	test $$failed -eq 0

# Cell area by class of both revisions at every stage that keeps a database (scripts/area_by_class.tcl)
AREA_STAGES := 3_place 4_cts 5_grt 5_route 6_final
AREA_CSV := build/area/area_by_class.csv
.PHONY: area
area:
	env AREA_CSV=$(AREA_CSV) AREA_DATABASES="$(foreach stage,$(AREA_STAGES),base_$(stage)=$(BUILD)/$(stage).odb,$(BUILD)/synth.v) \
	  $(foreach stage,$(AREA_STAGES),drop_$(stage)=$(DROP_BUILD)/$(stage).odb,$(DROP_BUILD)/synth.v) \
	  drop_eco=$(DROP_ECO)/6_final.odb,$(DROP_BUILD)/synth.v" $(OPENROAD) scripts/area_by_class.tcl

# Spare cells of each revision by group and kind, with their distance from the registers
# (scripts/spare_report.tcl), on the final databases unless SPARE_STAGE names another stage. The drop is reported
# once its database exists.
SPARE_STAGE ?= 6_final
SPARE_REPORTS := build/spares
SPARE_DROP_DB = $(if $(filter 6_final,$(SPARE_STAGE)),$(DROP_ECO),$(DROP_BUILD))/$(SPARE_STAGE).odb
.PHONY: spares
spares:
	@test -f $(BUILD)/$(SPARE_STAGE).odb || { echo "spares: no base database $(BUILD)/$(SPARE_STAGE).odb"; exit 1; }
	@mkdir -p $(SPARE_REPORTS)
	@status=0; for item in base=$(BUILD)/$(SPARE_STAGE).odb drop=$(SPARE_DROP_DB); do \
	  IFS== read revision odb <<< "$$item"; \
	  if [ $$revision = drop ] && [ ! -f $$odb ]; then echo "drop: no database $$odb, not reported"; continue; fi; \
	  env SPARE_DB=$$odb SPARE_REPORT=$(SPARE_REPORTS)/$$revision.txt $(OPENROAD) \
	    -log $(SPARE_REPORTS)/$$revision.log scripts/spare_report.tcl > /dev/null || status=1; \
	  grep -E '^(PASS|FAIL)' $(SPARE_REPORTS)/$$revision.txt | sed "s/^/$$revision: /"; done; exit $$status
