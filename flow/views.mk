# Hand-off views of each revision, the IR feed points and the sign-off run, included by the Makefile

VIEWS := build/views
VIEW_LOG := $(VIEWS)/logs

# Revisions. Each takes the final database and GDS of its own build folder and names the run that made them.
# Without REVISION the views are built for the base, and for the drop once its database exists.
VIEW_BUILD_base ?= $(BUILD)
VIEW_BUILD_drop ?= build/drop/eco
# The defaults name the release run of release 1.4 (rel14c), whose databases make signoff rebuilds
VIEW_RUN_base ?= rel14c
VIEW_RUN_drop ?= rel14c
REVISION ?= base $(if $(wildcard $(VIEW_BUILD_drop)/6_final.odb),drop)

VIEW_MODES := func shift
VIEW_SDC_func := $(FLOW_SDC)
# The drop's shift constraints are its own (the patched copy's), as its sign-off reads them
VIEW_SDC_shift = $(if $(filter drop,$(VIEW_REVISION)),$(DROP_SHIFT_SDC),$(SHIFT_SDC))
VIEW_CORNERS := slow typical fast
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))

.PHONY: views views-revision views-faults views-faults-revision power-sources signoff sims

views:
	@for revision in $(REVISION); do \
	  $(MAKE) --no-print-directory views-revision VIEW_REVISION=$$revision || exit 1; done

ifdef VIEW_REVISION
# The database is named by its absolute path, so that the views follow its date and content but never start the
# flow's own rule for it.
VIEW_FROM := $(abspath $(VIEW_BUILD_$(VIEW_REVISION)))
VIEW_ODB := $(VIEW_FROM)/6_final.odb
VIEW_GDS := $(VIEW_FROM)/6_final.gds
VIEW_RUN := $(VIEW_RUN_$(VIEW_REVISION))
ifeq ($(wildcard $(VIEW_ODB)),)
$(error views: revision $(VIEW_REVISION) has no final database $(VIEW_ODB))
endif
VIEW_DIR := $(VIEWS)/$(VIEW_REVISION)
VIEW_BASE := $(VIEW_DIR)/$(DESIGN_TOP)
VIEW_STAMPS := $(VIEW_DIR)/stamps
VIEW_LOGS := $(VIEW_DIR)/logs
VIEW_TIME = /usr/bin/time -f '%e s' -o $(VIEW_LOGS)/$(1).time
VIEW_ENV := env VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(VIEW_ODB) VIEW_REVISION=$(VIEW_REVISION) VIEW_RUN=$(VIEW_RUN)
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEW_BASE)_%.spef)
VIEW_FILES := $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_SPEF) $(VIEW_CASES:%=$(VIEW_BASE)_%.sdc) \
  $(VIEW_CASES:%=$(VIEW_BASE)_%.lib) $(VIEW_DIR)/reports/figures.txt
VIEW_STEPS := lef netlist extract $(VIEW_CASES:%=sdc_%) $(VIEW_CASES:%=lib_%) figures check
VIEW_CHECK = openroad -python -no_init -no_splash -exit flow/check_views.py --odb $(VIEW_ODB) --gds $(VIEW_GDS) \
  --views $(VIEW_DIR) --revision $(VIEW_REVISION) --run $(VIEW_RUN) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
  --python $(or $(PYTHON_EXE),python3) --threads 4

views-revision: $(VIEW_DIR)/reports/views.pass

# Inputs by content, as for the flow's stages
$(VIEW_STAMPS)/%.digest: FORCE
	@mkdir -p $(@D)
	@{ echo '$(VIEWVARS_$*)'; sha256sum $(VIEWINPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views $(VIEW_REVISION) $*: inputs changed"; fi

VIEW_SOURCE := $(VIEW_BUILD_$(VIEW_REVISION))
VIEWVARS_lef = $(VIEW_SOURCE)
VIEWINPUTS_lef = $(COMMON) flow/views_lef.tcl
VIEWVARS_netlist = $(VIEW_SOURCE)
VIEWINPUTS_netlist = $(COMMON) flow/views_netlist.tcl
VIEWVARS_extract = $(VIEW_SOURCE)
VIEWINPUTS_extract = $(COMMON) flow/views_extract.tcl
VIEWVARS_sdc = $(VIEW_SOURCE) $(VIEW_RUN) $(foreach mode,$(VIEW_MODES),$(VIEW_SDC_$(mode)))
VIEWINPUTS_sdc = $(COMMON) flow/views_sdc.tcl $(SDC_FILES) $(VIEW_SDC_shift)
VIEWVARS_timing = $(VIEW_SOURCE)
VIEWINPUTS_timing = $(COMMON) flow/views_timing.tcl
VIEWVARS_figures = $(VIEW_SOURCE) $(VIEW_RUN)
VIEWINPUTS_figures = $(COMMON) flow/views_figures.tcl
VIEWVARS_check = $(VIEW_SOURCE) $(VIEW_RUN)
VIEWINPUTS_check = $(COMMON) flow/check_views.py flow/views_arcs.tcl

$(VIEW_BASE).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_BASE).lef: $(VIEW_ODB) $(VIEW_STAMPS)/lef.digest
	@mkdir -p $(VIEW_LOGS)
	$(call VIEW_TIME,lef) $(VIEW_ENV) $(OPENROAD) -log $(VIEW_LOGS)/lef.log flow/views_lef.tcl > /dev/null

$(VIEW_BASE).v: $(VIEW_ODB) $(VIEW_STAMPS)/netlist.digest
	@mkdir -p $(VIEW_LOGS)
	$(call VIEW_TIME,netlist) $(VIEW_ENV) $(OPENROAD) -log $(VIEW_LOGS)/netlist.log flow/views_netlist.tcl > /dev/null

$(VIEW_SPEF) &: $(VIEW_ODB) $(VIEW_STAMPS)/extract.digest
	@mkdir -p $(VIEW_LOGS)
	$(call VIEW_TIME,extract) $(VIEW_ENV) $(OPENROAD) -log $(VIEW_LOGS)/extract.log flow/views_extract.tcl > /dev/null

# Hand-off constraints, then the Liberty model, of one mode at one corner, each in a session with only that
# corner loaded
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

$(VIEW_BASE)_%.sdc: $(VIEW_SPEF) $(VIEW_STAMPS)/sdc.digest
	@mkdir -p $(VIEW_LOGS)
	$(call VIEW_TIME,sdc_$*) $(VIEW_ENV) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  VIEW_SDC=$(VIEW_SDC_$(call view_mode,$*)) $(OPENROAD) -log $(VIEW_LOGS)/sdc_$*.log flow/views_sdc.tcl > /dev/null

$(VIEW_BASE)_%.lib: $(VIEW_BASE)_%.sdc $(VIEW_STAMPS)/timing.digest
	$(call VIEW_TIME,lib_$*) $(VIEW_ENV) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  $(OPENROAD) -log $(VIEW_LOGS)/lib_$*.log flow/views_timing.tcl > /dev/null

$(VIEW_DIR)/reports/figures.txt: $(VIEW_ODB) $(VIEW_STAMPS)/figures.digest
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(call VIEW_TIME,figures) $(VIEW_ENV) $(OPENROAD) -log $(VIEW_LOGS)/figures.log flow/views_figures.tcl > /dev/null

# Every session takes 4 threads, so the views are written one after the other, also under make -j
.NOTPARALLEL:

$(VIEW_DIR)/reports/views.pass: $(VIEW_FILES) $(VIEW_STAMPS)/check.digest
	rm -f $@
	$(call VIEW_TIME,check) $(VIEW_CHECK) --report $(VIEW_DIR)/reports/views.txt > $(VIEW_LOGS)/check.log 2>&1 \
	  || { tail -n 30 $(VIEW_LOGS)/check.log; exit 1; }
	@tail -n 1 $(VIEW_DIR)/reports/views.txt
	@for step in $(VIEW_STEPS); do \
	  printf '%-18s %s\n' $$step "$$(cat $(VIEW_LOGS)/$$step.time 2>/dev/null || echo 'not run')"; done
	touch $@

# The check must fail on a bad view. Each fault runs the whole check on a copy of the views with that one view
# spoiled, and must end in FAIL with its finding (fault:finding).
VIEW_FAULTS := truncated_liberty:liberty missing_spef:spef missing_antenna:antenna
views-faults-revision: $(VIEW_DIR)/reports/views.pass
	@mkdir -p $(VIEW_DIR)/faults
	@for item in $(VIEW_FAULTS); do \
	  IFS=: read fault finding <<< "$$item"; report=$(VIEW_DIR)/faults/$$fault.txt; rm -f $$report; \
	  if $(VIEW_CHECK) --fault $$fault --report $$report > $(VIEW_DIR)/faults/$$fault.log 2>&1; then \
	    echo "check_views missed $$fault"; exit 1; fi; \
	  grep -q "^FAIL $$finding" $$report || { echo "check_views did not report $$fault"; exit 1; }; \
	  echo "check_views caught $$fault: $$(grep -m1 "^FAIL $$finding" $$report)"; done
endif

views-faults:
	@for revision in $(REVISION); do \
	  $(MAKE) --no-print-directory views-faults-revision VIEW_REVISION=$$revision || exit 1; done

# IR feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps. They follow the outline and
# the grid alone, so any database from the grid on serves.
POWER_ODB ?= $(BUILD)/6_final.odb
POWER_PITCH ?= 100
power-sources: $(POWER_ODB)
	openroad -python -no_init -no_splash -exit scripts/power_sources.py $(POWER_ODB) --pitch $(POWER_PITCH) \
	  --out signoff/desman_rtsa.power.toml
	signoff validate signoff/desman_rtsa.toml

# The whole sign-off run, the project's own netlist simulations, the layout figures and the stricter antenna
# probe on the final layout.
# Every step runs, and the target fails if any of them failed. The drop's layout starts from the base's grid
# database, so it is built beside the base's layout, sign-off run and simulations (its log in the views' log
# folder); the drop's own step then builds whatever of it is missing, or fails where it failed, and signs it
# off. The base's stages up to the grid and the drop's copy of the sources are made first, so that the two
# makes never share a stage or a stamp.
SIGNOFF_OUT := build/signoff/desman_rtsa-base
SIM_ODB ?= $(BUILD)/6_final.odb
SIM_CHAINS ?= $(BUILD)/scan_chains.json
SIM_SPEF ?= $(BUILD)/6_final
SIMS := $(VIEWS)/sims
SIM_STEPS := scan_shift xcheck trigger_latency memory_reset layout_figures
RUN_STEP = step() { name=$$1; shift; if "$$@" > $(VIEW_LOG)/$$name.log 2>&1; then status=pass; \
  else status=FAIL; failed=$$((failed + 1)); fi; \
  printf '%-16s %-4s | %s\n' $$name $$status "$$(tail -n 1 $(VIEW_LOG)/$$name.log)"; }; failed=0
STEP_scan_shift = python3 scripts/scan_shift.py $(SIM_ODB) $(SIM_CHAINS) \
  --build $(SIMS)/scan_shift
STEP_xcheck = python3 scripts/xcheck.py $(SIM_ODB) --build $(SIMS)/xcheck
STEP_trigger_latency = python3 scripts/trigger_latency.py $(SIM_ODB) --build $(SIMS)/trigger_latency
STEP_memory_reset = python3 scripts/memory_reset_check.py $(SIM_ODB) --build $(SIMS)/memory_reset \
  --report $(SIMS)/memory_reset/memory_reset.txt
STEP_layout_figures = env FIGURES_ODB=$(SIM_ODB) FIGURES_SPEF=$(SIM_SPEF) \
  FIGURES_REPORT=$(SIMS)/layout_figures/layout_figures.txt $(OPENROAD) scripts/layout_figures.tcl

signoff:
	@mkdir -p $(VIEW_LOG)
	$(MAKE) --no-print-directory $(BUILD)/2_pdn.odb drop-src
	@$(RUN_STEP); \
	$(MAKE) --no-print-directory drop-layout > $(VIEW_LOG)/drop_flow.log 2>&1 & drop_flow=$$!; \
	if $(MAKE) --no-print-directory $(BUILD)/6_final.gds $(SIM_ODB); then \
	  step signoff signoff run signoff/desman_rtsa.toml $(KIT_VARS) -j 8 --out $(SIGNOFF_OUT); \
	  $(foreach name,$(SIM_STEPS),step $(name) $(STEP_$(name));) \
	  step antenna_probe python3 scripts/antenna_probe.py $(BUILD)/6_final.gds --out $(SIMS)/antenna_probe; \
	else echo "base layout failed"; failed=$$((failed + 1)); fi; \
	wait $$drop_flow || echo "drop layout failed (log $(VIEW_LOG)/drop_flow.log)"; \
	step drop $(MAKE) --no-print-directory drop-signoff; \
	test $$failed -eq 0

sims: $(SIM_ODB)
	@mkdir -p $(VIEW_LOG)
	@$(RUN_STEP); \
	$(foreach name,$(SIM_STEPS),step $(name) $(STEP_$(name));) \
	test $$failed -eq 0

# Stricter antenna reading of each revision's final GDS, in which only diffusion that the metal up to each layer
# joins protects a gate (about 16 minutes a revision; make signoff runs it on both, and make -j2 antenna-probe runs
# both side by side)
PROBE := build/probe
.PHONY: antenna-probe
antenna-probe: $(REVISION:%=antenna-probe-%)

antenna-probe-%:
	python3 scripts/antenna_probe.py $(VIEW_BUILD_$*)/6_final.gds --out $(PROBE)/$*
