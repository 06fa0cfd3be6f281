# Hand-off views, the IR feed points and the sign-off run, included by the Makefile

VIEWS := build/views
VIEW_LOG := $(VIEWS)/logs
VIEW_STAMPS := $(VIEWS)/stamps
VIEW_TIME = /usr/bin/time -f '%e s' -o $(VIEW_LOG)/$(1).time

# Views come from the routed database. For early views, name a placed one and set VIEW_PARASITICS = estimate.
VIEW_ODB ?= $(BUILD)/6_final.odb
VIEW_GDS ?= $(BUILD)/6_final.gds
VIEW_SDC ?= constraints/func.sdc
VIEW_PARASITICS ?= extract
VIEW_CORNERS := slow typical fast
export VIEW_ODB VIEW_SDC VIEW_PARASITICS
VIEW_ENV := env VIEW_DIR=$(VIEWS)

VIEW_BASE := $(VIEWS)/$(DESIGN_TOP)
VIEW_SDC_FILES := $(SDC_FILES:constraints/%=$(VIEWS)/%)
VIEW_FILES := $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).lib $(VIEW_BASE)_$(corner).spef) $(VIEW_SDC_FILES)

.PHONY: views power-sources signoff sims

views: $(VIEWS)/reports/views.pass

# Inputs by content, as for the flow's stages
$(VIEW_STAMPS)/%.digest: FORCE
	@mkdir -p $(@D)
	@{ echo '$(VIEWVARS_$*)'; sha256sum $(VIEWINPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views $*: inputs changed"; fi

VIEWVARS_lef = $(VIEW_ODB)
VIEWINPUTS_lef = $(COMMON) flow/views_lef.tcl
VIEWVARS_netlist = $(VIEW_ODB)
VIEWINPUTS_netlist = $(COMMON) flow/views_netlist.tcl
VIEWVARS_timing = $(VIEW_ODB) $(VIEW_SDC) $(VIEW_PARASITICS)
VIEWINPUTS_timing = $(COMMON) flow/views_timing.tcl $(SDC_FILES)
VIEWVARS_check = $(VIEW_ODB) $(VIEW_GDS) $(VIEW_PARASITICS)
VIEWINPUTS_check = flow/check_views.py

$(VIEW_BASE).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_BASE).lef: $(VIEW_ODB) $(VIEW_STAMPS)/lef.digest
	@mkdir -p $(VIEW_LOG)
	$(call VIEW_TIME,lef) $(VIEW_ENV) $(OPENROAD) -log $(VIEW_LOG)/lef.log flow/views_lef.tcl > /dev/null

$(VIEW_BASE).v: $(VIEW_ODB) $(VIEW_STAMPS)/netlist.digest
	@mkdir -p $(VIEW_LOG)
	$(call VIEW_TIME,netlist) $(VIEW_ENV) $(OPENROAD) -log $(VIEW_LOG)/netlist.log flow/views_netlist.tcl > /dev/null

# Liberty and SPEF of one corner, each corner in an OpenROAD session of its own
$(VIEW_BASE)_%.lib $(VIEW_BASE)_%.spef: $(VIEW_ODB) $(VIEW_STAMPS)/timing.digest
	@mkdir -p $(VIEW_LOG)
	$(call VIEW_TIME,timing_$*) $(VIEW_ENV) VIEW_CORNER=$* \
	  $(OPENROAD) -log $(VIEW_LOG)/timing_$*.log flow/views_timing.tcl > /dev/null

# Every session takes 4 threads, so the views are written one after the other, also under make -j
.NOTPARALLEL: $(VIEWS)/reports/views.pass

$(VIEWS)/reports/views.pass: $(VIEW_FILES) $(VIEW_STAMPS)/check.digest
	@mkdir -p $(@D)
	rm -f $@
	$(call VIEW_TIME,check) openroad -python -no_init -no_splash -exit flow/check_views.py --odb $(VIEW_ODB) \
	  --views $(VIEWS) --gds $(VIEW_GDS) --sdc $(VIEW_SDC) --copied $(SDC_FILES) \
	  --parasitics $(VIEW_PARASITICS) --report $(VIEWS)/reports/views.txt 2> $(VIEW_LOG)/check.log
	@for step in lef netlist $(VIEW_CORNERS:%=timing_%) check; do \
	  printf '%-16s %s\n' $$step "$$(cat $(VIEW_LOG)/$$step.time 2>/dev/null || echo 'not run')"; done
	touch $@

# IR feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps. They follow the outline and
# the grid alone, so any database from the grid on serves.
POWER_ODB ?= $(BUILD)/6_final.odb
POWER_PITCH ?= 100
power-sources: $(POWER_ODB)
	openroad -python -no_init -no_splash -exit scripts/power_sources.py $(POWER_ODB) --pitch $(POWER_PITCH) \
	  --out signoff/desman_rtsa.power.toml
	signoff validate signoff/desman_rtsa.toml

# The whole sign-off run, the project's own netlist simulations and the layout figures on the final layout.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_OUT := build/signoff/desman_rtsa-base
SIM_ODB ?= $(BUILD)/6_final.odb
SIM_CHAINS ?= $(BUILD)/scan_chains.json
SIM_SPEF ?= $(BUILD)/6_final
SIMS := $(VIEWS)/sims
SIM_STEPS := scan_shift xcheck trigger_latency layout_figures
RUN_STEP = step() { name=$$1; shift; if "$$@" > $(VIEW_LOG)/$$name.log 2>&1; then status=pass; \
  else status=FAIL; failed=$$((failed + 1)); fi; \
  printf '%-16s %-4s | %s\n' $$name $$status "$$(tail -n 1 $(VIEW_LOG)/$$name.log)"; }; failed=0
STEP_scan_shift = python3 scripts/scan_shift.py $(SIM_ODB) $(SIM_CHAINS) \
  --build $(SIMS)/scan_shift
STEP_xcheck = python3 scripts/xcheck.py $(SIM_ODB) --build $(SIMS)/xcheck
STEP_trigger_latency = python3 scripts/trigger_latency.py $(SIM_ODB) --build $(SIMS)/trigger_latency
STEP_layout_figures = env FIGURES_ODB=$(SIM_ODB) FIGURES_SPEF=$(SIM_SPEF) \
  FIGURES_REPORT=$(SIMS)/layout_figures/layout_figures.txt $(OPENROAD) scripts/layout_figures.tcl

signoff: $(BUILD)/6_final.gds $(SIM_ODB)
	@mkdir -p $(VIEW_LOG)
	@$(RUN_STEP); \
	step signoff signoff run signoff/desman_rtsa.toml -j 8 --out $(SIGNOFF_OUT); \
	$(foreach name,$(SIM_STEPS),step $(name) $(STEP_$(name));) \
	test $$failed -eq 0

sims: $(SIM_ODB)
	@mkdir -p $(VIEW_LOG)
	@$(RUN_STEP); \
	$(foreach name,$(SIM_STEPS),step $(name) $(STEP_$(name));) \
	test $$failed -eq 0
