SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# configurations: the two-channel block in build/, and the four-channel derivative, whose layout is the
# core synthesized at four channels under the derivative's name, in its own build folder
TOP ?= aquarius_duc
CORE_TOP = aquarius_duc
ifeq ($(TOP),aquarius_duc4)
BUILD_DIR ?= build/aquarius_duc4
SCQAM_CHANNELS ?= 4
PIN_FILE = flow/pins_aquarius_duc4.tcl
# added core length, (8464 - 7778) sites of 0.054 um, by which the east edge and its pins move
EAST_SHIFT = 37.044
else ifeq ($(TOP),aquarius_duc)
BUILD_DIR ?= build
SCQAM_CHANNELS ?= 2
PIN_FILE = flow/pins.tcl
EAST_SHIFT = 0
else
$(error TOP=$(TOP) is not a configuration: aquarius_duc or aquarius_duc4)
endif

# tool commands and the synthesis recipe
-include tools/tools.mk

PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

# set here and not taken from the environment, since a make of one configuration exports them to the make of the other
NETLIST = $(BUILD_DIR)/synth/$(TOP).v
SDC_FILE = constraints/$(CORE_TOP).func.sdc
PNR_DIR = $(BUILD_DIR)/pnr
LOG_DIR = $(PNR_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps

# the flow settings, with the derivative's own outline and places on top
SETTINGS_FILES = flow/settings.tcl $(wildcard flow/settings_$(TOP).tcl)
SETTINGS_ARGS = $(addprefix --settings ,$(SETTINGS_FILES))

export FLOW_HOME NUM_THREADS NETLIST SDC_FILE PNR_DIR TOP

SDC_FILES = $(wildcard constraints/*.sdc)
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) $(wildcard tools/synth.tcl tools/tools.mk)
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) $(SETTINGS_FILES) flow/floorplan.tcl $(PIN_FILE) flow/pdn.tcl \
  flow/scan_swap.tcl
PLACE_INPUTS = $(PNR_DIR)/floorplan.odb $(SDC_FILES) $(SETTINGS_FILES) flow/place.tcl flow/transport_place.tcl \
  flow/scan_stitch.tcl flow/spares.tcl flow/tie_check.tcl
TRIAL_ROUTE_INPUTS = $(PNR_DIR)/floorplan.odb $(SETTINGS_FILES) flow/trial_route.tcl
PICTURE_INPUTS = $(PNR_DIR)/place.def $(SETTINGS_FILES) flow/picture.tcl
CLONE_INPUTS = $(PNR_DIR)/place.odb $(SDC_FILE) $(SETTINGS_FILES) flow/clone.tcl flow/scan_stitch.tcl flow/tie_check.tcl
CTS_INPUTS = $(PNR_DIR)/clone.odb $(SDC_FILES) $(SETTINGS_FILES) flow/scenes.tcl flow/cts.tcl flow/clock_report.tcl \
  flow/tie_check.tcl
ROUTE_INPUTS = $(PNR_DIR)/cts.odb $(SDC_FILES) $(SETTINGS_FILES) flow/scenes.tcl flow/route.tcl flow/tie_check.tcl
GDS_INPUTS = $(PNR_DIR)/final.def flow/gds.py
FINAL_TIMING_INPUTS = $(PNR_DIR)/final.odb $(PNR_DIR)/reports/clone_groups.txt $(SDC_FILES) $(SETTINGS_FILES) \
  flow/scenes.tcl flow/final_timing.tcl flow/clock_report.tcl

# GNU make runs a recipe line that holds $(MAKE) even under -n, -t or -q (also with -j or other flags), so
# such a line starts with $(dry_run_stop): in a dry run the line is printed and its shell exits before anything runs.
dry_run = $(strip $(foreach flag,n t q,$(findstring $(flag),$(firstword -$(MAKEFLAGS)))))
dry_run_stop = $(if $(dry_run),exit 0;)

# A stage runs again only when the sha256 of its inputs and settings differs from the one kept in
# its stamp, so a netlist or database rewritten with the same content does not start the next stage.
# $(1) stage, $(2) input files, $(3) files the stage writes, $(4) command
# A stage whose command holds $(MAKE) is run in a dry run: its first two lines stop there, and the last
# only tells whether the stage would run, and writes no stamp.
define run_stage
@$(dry_run_stop) mkdir -p $(STAMP_DIR) $(LOG_DIR)
@$(dry_run_stop) for input in $(2); do \
  [ -f "$$input" ] || { echo "$(1): input $$input is missing"; exit 1; }; \
done
@hash=$$( { sha256sum $(2); echo "$(TOP) $(SCQAM_CHANNELS) $(FLOW_HOME)"; } | sha256sum | cut -d' ' -f1 ); \
stamp=$(STAMP_DIR)/$(1).sha256; \
if [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
  echo "$(1): inputs unchanged, kept"; \
elif [ -n "$(dry_run)" ]; then \
  echo "$(1): dry run, the stage would run and its stamp is left as it was"; \
else \
  rm -f $$stamp; \
  start=$$SECONDS; \
  $(4) > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(1).log; echo "$(1): failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
  echo "$(1): done in $$((SECONDS - start)) s, log $(LOG_DIR)/$(1).log"; \
  echo $$hash > $$stamp; \
fi
endef

# repair warns about constant outputs that it may not split; every such warning of a stage must be about
# spare ties, and count no more than the spare tie outputs that drive pins (the stage's own tie line)
check_tie_warnings = $(if $(TIE_WARNING_CHECK),$(TIE_WARNING_CHECK) $(1) $(LOG_DIR)/$(1).log,\
  echo "$(1): tools/tools.mk defines no TIE_WARNING_CHECK and the tie warnings are not checked"; exit 1)

.PHONY: all synth floorplan place trial_route picture doc-picture check-floorplan check-floorplan-selftest ci-flow \
  equivalence-ci clone cts route gds final_timing final final-picture check-clones equivalence-clone equivalence-final \
  signoff clean-pnr require-pnr require-synth require-equivalence

all: place trial_route picture check-floorplan

require-synth:
ifndef SYNTH_RECIPE
	@echo "tools/tools.mk is missing or defines no SYNTH_RECIPE: synthesis cannot run"; exit 1
endif

require-pnr:
ifndef PNR
	@echo "tools/tools.mk is missing or defines no PNR (the place-and-route command)"; exit 1
endif

require-equivalence:
ifndef EQUIVALENCE_RECIPE
	@echo "tools/tools.mk is missing or defines no EQUIVALENCE_RECIPE: the equivalence check cannot run"; exit 1
endif

synth: require-synth
	$(call run_stage,synth,$(SYNTH_INPUTS),$(NETLIST),$(MAKE) --no-print-directory synth-recipe)

.PHONY: synth-recipe
synth-recipe:
	$(SYNTH_RECIPE)

floorplan: synth require-pnr
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(PNR_DIR)/floorplan.odb $(PNR_DIR)/floorplan.def,$(PNR) -exit flow/floorplan.tcl)
	@grep -h '^floorplan:' $(LOG_DIR)/floorplan.log

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(PNR_DIR)/place.odb $(PNR_DIR)/place.def $(PNR_DIR)/place.v $(PNR_DIR)/scan_chains.txt,$(PNR) -exit flow/place.tcl)
	@grep -h -E '^place:|^scan stitch:|^worst slack|^tns|^Design area' $(LOG_DIR)/place.log
	@$(call check_tie_warnings,place)

trial_route: floorplan
	$(call run_stage,trial_route,$(TRIAL_ROUTE_INPUTS),$(PNR_DIR)/trial_route.odb,$(PNR) -exit flow/trial_route.tcl)
	@grep -h '^trial route:' $(LOG_DIR)/trial_route.log

picture: place
	$(call run_stage,picture,$(PICTURE_INPUTS),$(PNR_DIR)/layout.png,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl)
	@echo "picture: $(PNR_DIR)/layout.png"

# the picture in doc/ is the routed picture of the latest release, reduced in size and colours
doc-picture: final-picture
	convert $(PNR_DIR)/final.png -resize 1600x -colors 32 doc/layout.png

check-floorplan: place
	$(PYTHON) checks/floorplan_check.py $(SETTINGS_ARGS) --floorplan $(PNR_DIR)/floorplan.def \
	  --placed $(PNR_DIR)/place.def --chains $(PNR_DIR)/scan_chains.txt --pin-table $(ABSTRACT_REFERENCE)

check-floorplan-selftest:
	$(PYTHON) tests/cases/floorplan_check/run_cases.py

# continuous integration: synthesis, floorplan and placement, which stop on an unconstrained endpoint,
# a constraint that matches nothing, a macro out of place or an open supply, then the pin access of
# a capture sram and the floorplan and scan targets
ci-flow: check-floorplan check-floorplan-selftest trial_route

# equivalence of the placed netlist (chains stitched, repaired) with the RTL in functional mode
equivalence-ci: place require-equivalence
	$(MAKE) --no-print-directory equivalence-recipe NETLIST=$(PNR_DIR)/place.v

.PHONY: equivalence-recipe
equivalence-recipe:
	$(EQUIVALENCE_RECIPE)

# high-fanout registers copied by placed timing, then the tree, routing, GDS and routed timing
clone: place
	$(call run_stage,clone,$(CLONE_INPUTS),$(PNR_DIR)/clone.odb $(PNR_DIR)/clone.def $(PNR_DIR)/clone.v \
	  $(PNR_DIR)/clone_copies.v $(PNR_DIR)/clone_stitched.v $(PNR_DIR)/scan_chains.txt,$(PNR) -exit flow/clone.tcl)
	@grep -h -E '^clone:|^worst slack|^tns' $(LOG_DIR)/clone.log
	@$(call check_tie_warnings,clone)

cts: clone
	$(call run_stage,cts,$(CTS_INPUTS),$(PNR_DIR)/cts.odb $(PNR_DIR)/cts.def,$(PNR) -exit flow/cts.tcl)
	@grep -h -E '^cts:|^clock |^worst slack|^tns' $(LOG_DIR)/cts.log
	@$(call check_tie_warnings,cts)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v,$(PNR) -exit flow/route.tcl)
	@grep -h -E '^route:' $(LOG_DIR)/route.log
	@$(call check_tie_warnings,route)

gds: route
	$(call run_stage,gds,$(GDS_INPUTS),$(PNR_DIR)/final.gds,$(PYTHON) flow/gds.py $(PNR_DIR)/final.def $(PNR_DIR)/final.gds)
	@grep -h '^gds:' $(LOG_DIR)/gds.log

final_timing: route
	$(call run_stage,final_timing,$(FINAL_TIMING_INPUTS),$(PNR_DIR)/reports/final_timing.txt,$(PNR) -exit flow/final_timing.tcl)
	@cat $(PNR_DIR)/reports/final_timing.txt

final: gds final_timing final-picture check-clones equivalence-final

final-picture: route
	$(call run_stage,final_picture,$(PNR_DIR)/final.def $(SETTINGS_FILES) flow/picture.tcl,$(PNR_DIR)/final.png,\
	  LAYOUT_DEF=$(PNR_DIR)/final.def LAYOUT_PNG=$(PNR_DIR)/final.png LAYOUT_WIRES="M5 M6 M7" QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl)

# the copies against the placed netlist, cell by cell and pin by pin
check-clones: clone
	$(PYTHON) flow/clone_check.py --before $(PNR_DIR)/place.v --after $(PNR_DIR)/clone_copies.v

# the netlists after the copies, repaired and routed, against the netlist that first has them in its chains
equivalence-clone: clone require-equivalence
	$(MAKE) --no-print-directory equivalence-pair-recipe NETLIST=$(PNR_DIR)/clone.v \
	  EQUIVALENCE_GOLDEN=$(PNR_DIR)/clone_stitched.v EQUIVALENCE_DIR=$(PNR_DIR)/equivalence_clone

equivalence-final: route require-equivalence
	$(MAKE) --no-print-directory equivalence-pair-recipe NETLIST=$(PNR_DIR)/final.v \
	  EQUIVALENCE_GOLDEN=$(PNR_DIR)/clone_stitched.v EQUIVALENCE_DIR=$(PNR_DIR)/equivalence_final

.PHONY: equivalence-pair-recipe
equivalence-pair-recipe:
	$(EQUIVALENCE_PAIR_RECIPE)

# hand-off views: constraints per mode written from the routed session, LEF abstract, a Liberty timing
# model per corner (one session each), parasitics, with the routed netlist and GDS beside them
VIEWS_DIR ?= $(BUILD_DIR)/views
.PHONY: views views-recipe views-check
views: final
	@$(MAKE) --no-print-directory views-recipe

# the views of the layout in $(PNR_DIR), which must be built
views-recipe: require-pnr
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	@VIEWS_DIR=$(VIEWS_DIR) $(PNR) -exit flow/handoff_sdc.tcl > $(LOG_DIR)/handoff_sdc.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/handoff_sdc.log; echo "views: hand-off constraints failed"; exit 1; }
	@grep -h '^handoff sdc:' $(LOG_DIR)/handoff_sdc.log
	@for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(PNR) -exit flow/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/views_$$corner.log; echo "views: $$corner failed"; exit 1; }; \
	  grep -h '^views:' $(LOG_DIR)/views_$$corner.log; \
	done
	cp $(PNR_DIR)/final.v $(VIEWS_DIR)/$(TOP).v
	cp $(PNR_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	@$(MAKE) --no-print-directory views-check
	@$(MAKE) --no-print-directory check-abstract

# the pin places of the floorplan, made from release 1.1's pin table
ABSTRACT_REFERENCE ?= runs/release_1_1_abstract.txt
.PHONY: pin-places
pin-places:
	$(PYTHON) flow/pin_places.py $(if $(filter-out 0,$(EAST_SHIFT)),--east-shift $(EAST_SHIFT)) $(ABSTRACT_REFERENCE) \
	  > $(PIN_FILE)

# the abstract against release 1.1's: the same size, pins, directions and pin shapes, for the derivative
# with the east edge moved by the added length
.PHONY: check-abstract
check-abstract:
	$(PYTHON) checks/abstract_compare.py --reference $(ABSTRACT_REFERENCE) \
	  $(if $(filter-out 0,$(EAST_SHIFT)),--east-shift $(EAST_SHIFT)) $(VIEWS_DIR)/$(TOP).lef

# the hand-off constraints timed in each mode at SS and FF from the views and the kit's Liberty alone,
# without a warning or error and within 1 ps of the routed slacks
views-check: require-pnr
	@status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    log=$(LOG_DIR)/handoff_sdc_$${mode}_$$corner.log; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(PNR) -exit flow/handoff_sdc_check.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|handoff sdc:)' $$log; \
	    grep -qE '^(PASS|FAIL)' $$log || { echo "FAIL handoff sdc $$mode $$corner: no result, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# own checks of what the sign-off command does not measure
CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_NETLIST = $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/place.v)

.PHONY: check-scan-shift check-reset-xprop check-clock-tree check-own-selftest own-checks signoff

# scan shift through the twelve chains of the routed netlist, else the placed one
check-scan-shift:
	DUT_TOP=$(TOP) CHECK_DIR=$(CHECK_DIR) SIM_RUN="$(SIM_RUN)" checks/scan_shift.sh $(CHECK_NETLIST) $(PNR_DIR)/scan_chains.txt

# outputs known from the reset on, in the synthesized netlist and in the RTL
XPROP_RTL_DIR ?= rtl
check-reset-xprop:
	@status=0; \
	DUT_TOP=$(TOP) CHECK_DIR=$(CHECK_DIR) SIM_RUN="$(SIM_RUN)" checks/reset_xprop.sh $(SYNTH_DIR)/$(TOP).v || status=1; \
	DUT_TOP=$(TOP) CHECK_DIR=$(CHECK_DIR) SIM_RUN="$(SIM_RUN)" checks/reset_xprop.sh --rtl $(XPROP_RTL_DIR) || status=1; \
	exit $$status

# clock arrival at the registers and SRAMs of the routed layout, else of the clock tree, at both corners
check-clock-tree: require-pnr
	@mkdir -p $(CHECK_DIR); status=0; \
	for corner in ss ff; do \
	  log=$(CHECK_DIR)/clock_tree_$$corner.log; \
	  CHECK_DIR=$(CHECK_DIR) CLOCK_TREE_CORNER=$$corner $(PNR) -exit checks/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|clock tree)' $$log || { echo "FAIL clock tree $$corner: no result, see $$log"; status=1; }; \
	done; \
	exit $$status

# each of the three checks fails on its committed bad inputs
check-own-selftest: require-pnr
	@status=0; \
	CHECK_DIR=$(CHECK_DIR) SIM_RUN="$(SIM_RUN)" $(PYTHON) tests/cases/scan_shift/run_cases.py || status=1; \
	CHECK_DIR=$(CHECK_DIR) SIM_RUN="$(SIM_RUN)" $(PYTHON) tests/cases/reset_xprop/run_cases.py || status=1; \
	PNR="$(PNR)" $(PYTHON) tests/cases/clock_tree/run_cases.py || status=1; \
	exit $$status

# the tie check of the stages and the check of their warnings, each on its committed bad inputs
.PHONY: check-tie-selftest
check-tie-selftest: require-pnr
	@status=0; \
	PNR="$(PNR)" $(PYTHON) tests/cases/tie_check/run_cases.py || status=1; \
	$(or $(TIE_WARNING_SELFTEST),false) || status=1; \
	exit $$status

# the routed layout's own checks: floorplan and scan targets, Vt share, predistorter depth, transport
# spacing, scan shift, reset, clock tree
own-checks: final
	@$(dry_run_stop) status=0; \
	$(PYTHON) checks/floorplan_check.py $(SETTINGS_ARGS) --floorplan $(PNR_DIR)/floorplan.def \
	  --placed $(PNR_DIR)/final.def --chains $(PNR_DIR)/scan_chains.txt --pin-table $(ABSTRACT_REFERENCE) || status=1; \
	$(PYTHON) checks/vt_share.py $(PNR_DIR)/final.def || status=1; \
	$(PYTHON) checks/pd_latency.py $(PNR_DIR)/final.v || status=1; \
	$(PYTHON) checks/transport_spacing.py $(PNR_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory check-scan-shift || status=1; \
	$(MAKE) --no-print-directory check-reset-xprop || status=1; \
	$(MAKE) --no-print-directory check-clock-tree || status=1; \
	exit $$status

# both configurations from the RTL to GDS and views, one after the other, then the sign-off command on each,
# one at a time, since two runs side by side need more than the build machine's 47 GB (run f7); then the
# own checks of both layouts and of their bad inputs, the hand mutants, the derivative's power with two
# channels idle, and the proof of release 1.4's fold
CONFIGURATIONS = aquarius_duc aquarius_duc4
SIGNOFF_DIR = build/signoff
signoff:
	@$(dry_run_stop) status=0; mkdir -p $(SIGNOFF_DIR); \
	for top in $(CONFIGURATIONS); do \
	  $(MAKE) --no-print-directory views TOP=$$top || exit 1; \
	done; \
	for top in $(CONFIGURATIONS); do \
	  signoff run signoff/$$top.toml --out $(SIGNOFF_DIR)/$$top $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/$$top.log 2>&1 || status=1; \
	  cat $(SIGNOFF_DIR)/$$top.log; \
	done; \
	for top in $(CONFIGURATIONS); do \
	  $(MAKE) --no-print-directory own-checks TOP=$$top || status=1; \
	done; \
	$(MAKE) --no-print-directory check-own-selftest || status=1; \
	$(MAKE) --no-print-directory hand-mutants || status=1; \
	$(MAKE) --no-print-directory idle-power || status=1; \
	$(MAKE) --no-print-directory fold-proof || status=1; \
	exit $$status

# the derivative on the two-channel workload, with SC-QAM channels 2 and 3 never started, against the
# two-channel block's sign-off run on the same traffic: the sign-off's own power step, corner and
# activity method, with the idle run as the workload
IDLE_POWER_RUN = +test=idle_channels +case_dir=tests/cases/duc4
IDLE_POWER_OUT = $(SIGNOFF_DIR)/aquarius_duc4_idle
IDLE_POWER_MAX_EXCESS = 3
.PHONY: idle-power
idle-power:
	@$(dry_run_stop) [ -f $(SIGNOFF_DIR)/aquarius_duc/report.json ] \
	  || { echo "idle power: no sign-off run of aquarius_duc in $(SIGNOFF_DIR) to compare with"; exit 1; }; \
	signoff run signoff/aquarius_duc4.toml --only power -D "power_workload=$(IDLE_POWER_RUN)" \
	  --out $(IDLE_POWER_OUT) > $(IDLE_POWER_OUT).log 2>&1 || { tail -n 5 $(IDLE_POWER_OUT).log; exit 1; }; \
	$(PYTHON) flow/power_breakdown.py $(IDLE_POWER_OUT) --compare $(SIGNOFF_DIR)/aquarius_duc \
	  --max-excess $(IDLE_POWER_MAX_EXCESS) > $(SIGNOFF_DIR)/idle_power.txt; status=$$?; \
	tail -n 1 $(SIGNOFF_DIR)/idle_power.txt; exit $$status

# metal-only ECO on the routed database in PNR_DIR: the patches in eco/ applied to a copy of the sources,
# the copy synthesized with the same script, and the hand-written spare patch connected in the routed
# database by wires alone. The ECO is built beside the layout it starts from (build/eco for build/pnr);
# eco/README.rst says how one is written.
ECO_DIR = $(patsubst %/,%,$(dir $(PNR_DIR)))/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(firstword $(wildcard designs/$(TOP).json) design.json)
ECO_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f tb/models/*.sv model/*.py)) $(ECO_DESIGN)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
SPARE_PATCH = eco/spare_patch.txt
ECO_INPUTS = $(PNR_DIR)/final.odb $(PNR_DIR)/scan_chains.txt $(SPARE_PATCH) $(SDC_FILES) \
  flow/settings.tcl flow/scenes.tcl flow/spare_eco.tcl
.PHONY: require-eco-patches require-spare-patch eco-src eco-synth eco eco-gds eco-final-timing eco-picture \
  eco-region-picture eco-paths eco-paths-before eco-final eco-equivalence eco-views eco-own-checks eco-layers

require-eco-patches:
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco/ holds no RTL patch (eco/*.patch), so there is no ECO to build;" \
	  "eco/README.rst says how one is written"; exit 1; }

require-spare-patch: require-eco-patches
	@[ -f $(SPARE_PATCH) ] || { echo "eco/ holds no spare patch ($(SPARE_PATCH)), so the routed database" \
	  "cannot be changed; eco/README.rst says how one is written"; exit 1; }

# release 2.0 folds release 1.4's patches into the source: the folded two-channel RTL, synthesized at
# release 1.4's revisions, is held to release 1.4's patched RTL at every output with scan_en free. The
# release's sources and patches come from its commit. FOLD_PARAMETERS="ALL_LAYER_REVISION=1 METAL_REVISION=1"
# must fail.
# The folded RTL is taken from the commit of the fold, since the tree's RTL has changed since at the SC-QAM
# RAM pins (records of channels that are not running), which the proof sees at the macros' pins.
FOLD_COMMIT = beff1a0
FOLD_RELEASE = 185d0a3
FOLD_PATCHES = eco/01_clip_flag_rtl.patch eco/02_clip_flag_bench.patch
FOLD_PARAMETERS ?= ALL_LAYER_REVISION=0 METAL_REVISION=1
FOLD_DIR = $(BUILD_DIR)/fold_proof
.PHONY: fold-proof
fold-proof: require-synth require-equivalence
	rm -rf $(FOLD_DIR) && mkdir -p $(FOLD_DIR)/release_1_4 $(FOLD_DIR)/fold_source
	git archive $(FOLD_COMMIT) rtl | tar -x -C $(FOLD_DIR)/fold_source
	git archive $(FOLD_RELEASE) rtl model design.json | tar -x -C $(FOLD_DIR)/release_1_4
	for patch in $(FOLD_PATCHES); do \
	  git show $(FOLD_RELEASE):$$patch | patch -d $(FOLD_DIR)/release_1_4 -p1 --no-backup-if-mismatch || exit 1; \
	done
	$(MAKE) --no-print-directory synth-recipe TOP=aquarius_duc SCQAM_CHANNELS=2 BUILD_DIR=$(FOLD_DIR)/fold \
	  TOP_PARAMETERS="$(FOLD_PARAMETERS)" RTL_FILES="$$(ls $(FOLD_DIR)/fold_source/rtl/*.sv | sort | tr '\n' ' ')"
	$(MAKE) --no-print-directory equivalence-recipe TOP=aquarius_duc SCQAM_CHANNELS=2 BUILD_DIR=$(FOLD_DIR)/fold \
	  NETLIST=$(FOLD_DIR)/fold/synth/aquarius_duc.v EQUIVALENCE_DIR=$(FOLD_DIR)/equivalence \
	  RTL_FILES="$$(ls $(FOLD_DIR)/release_1_4/rtl/*.sv | sort | tr '\n' ' ')" REF_PARAMETERS= EQUIVALENCE_ALL_PORTS=1

# vector sets are made again in the copy, one process per set
eco-src: require-eco-patches
	$(call run_stage,eco_src,$(ECO_SOURCES) $(ECO_PATCHES) flow/eco_design.py,$(ECO_DIR)/design.json,\
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && cp -r --parents $(ECO_SOURCES) $(ECO_SRC) \
	  && cp -r tests/cases $(ECO_SRC)/tests/cases \
	  && for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done \
	  && sets=$$($(PYTHON) flow/eco_design.py --sets $(ECO_SRC)/$(ECO_DESIGN)) && pids= \
	  && for set in $$sets; do (cd $(ECO_SRC) && $(PYTHON) model/scenarios.py --run $$set) & pids="$$pids $$!"; done \
	  && for pid in $$pids; do wait $$pid || exit 1; done \
	  && $(PYTHON) flow/eco_design.py --root $(ECO_SRC) $(ECO_SRC)/$(ECO_DESIGN) $(ECO_DIR)/design.json)

eco-synth: eco-src require-synth
	$(call run_stage,eco_synth,$(ECO_RTL_FILES) $(SDC_FILES) $(wildcard tools/synth.tcl tools/tools.mk),\
	  $(ECO_DIR)/synth/$(TOP).v,$(MAKE) --no-print-directory synth-recipe BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)")

eco: require-spare-patch route require-pnr
	$(call run_stage,eco,$(ECO_INPUTS),$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v \
	  $(ECO_PNR_DIR)/eco_edited.v $(ECO_PNR_DIR)/eco_change.tcl $(ECO_PNR_DIR)/scan_chains.txt,\
	  mkdir -p $(ECO_PNR_DIR) && cp $(PNR_DIR)/scan_chains.txt $(ECO_PNR_DIR)/scan_chains.txt \
	  && RELEASE_PNR_DIR=$(PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) SPARE_PATCH=$(SPARE_PATCH) $(PNR) -exit flow/spare_eco.tcl)
	@grep -h -E '^spare eco: [0-9]|^spare eco: (global|detailed|wires)' $(LOG_DIR)/eco.log

eco-gds: eco
	$(call run_stage,eco_gds,$(ECO_PNR_DIR)/final.def flow/gds.py,$(ECO_PNR_DIR)/final.gds,\
	  $(PYTHON) flow/gds.py $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds)

eco-final-timing: eco final_timing
	@mkdir -p $(ECO_PNR_DIR)/reports
	cp $(PNR_DIR)/reports/clone_groups.txt $(ECO_PNR_DIR)/reports/clone_groups.txt
	$(call run_stage,eco_final_timing,$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/reports/clone_groups.txt $(SDC_FILES) \
	  flow/settings.tcl flow/scenes.tcl flow/final_timing.tcl flow/clock_report.tcl,$(ECO_PNR_DIR)/reports/final_timing.txt,\
	  PNR_DIR=$(ECO_PNR_DIR) $(PNR) -exit flow/final_timing.tcl)
	@cat $(ECO_PNR_DIR)/reports/final_timing.txt

eco-picture: eco
	$(call run_stage,eco_picture,$(ECO_PNR_DIR)/final.def flow/settings.tcl flow/picture.tcl,$(ECO_PNR_DIR)/final.png,\
	  LAYOUT_DEF=$(ECO_PNR_DIR)/final.def LAYOUT_PNG=$(ECO_PNR_DIR)/final.png LAYOUT_WIRES="M5 M6 M7" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl)

# the spares in use highlighted in the region where they lie; highlights are drawn in the GUI's
# session only, whose exit status does not tell a failed script, so the picture must exist
eco-region-picture: eco
	$(call run_stage,eco_region_picture,$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/reports/spares_used.txt flow/settings.tcl \
	  flow/eco_picture.tcl,$(ECO_PNR_DIR)/eco_region.png,rm -f $(ECO_PNR_DIR)/eco_region.png \
	  && ECO_PNR_DIR=$(ECO_PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/eco_picture.tcl \
	  && test -s $(ECO_PNR_DIR)/eco_region.png)

# slack into and out of every register that the ECO uses or changes, on the extracted layout, and the
# same registers on the release's layout before the ECO
eco-paths: eco-final-timing
	$(call run_stage,eco_paths,$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.spef $(ECO_PNR_DIR)/eco_change.tcl \
	  $(SDC_FILES) flow/settings.tcl flow/scenes.tcl flow/eco_paths.tcl,$(ECO_PNR_DIR)/reports/eco_paths.txt,\
	  ECO_PNR_DIR=$(ECO_PNR_DIR) $(PNR) -exit flow/eco_paths.tcl)
	@tail -n 1 $(ECO_PNR_DIR)/reports/eco_paths.txt

eco-paths-before: eco final_timing
	$(call run_stage,eco_paths_before,$(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(ECO_PNR_DIR)/eco_change.tcl \
	  $(SDC_FILES) flow/settings.tcl flow/scenes.tcl flow/eco_paths.tcl,$(ECO_PNR_DIR)/reports/eco_paths_before.txt,\
	  ECO_PNR_DIR=$(ECO_PNR_DIR) ECO_PATHS_DB_DIR=$(PNR_DIR) ECO_PATHS_OUT=eco_paths_before $(PNR) -exit flow/eco_paths.tcl)
	@tail -n 1 $(ECO_PNR_DIR)/reports/eco_paths_before.txt

# the GDS layers whose shapes differ between the release and the ECO: the masks that the ECO makes again
eco-layers: require-spare-patch gds eco-gds
	$(PYTHON) flow/gds_layers.py $(PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.gds > $(ECO_PNR_DIR)/reports/gds_layers.txt
	@cat $(ECO_PNR_DIR)/reports/gds_layers.txt

eco-final: eco-synth eco-gds eco-final-timing eco-paths eco-paths-before eco-picture eco-region-picture \
  eco-equivalence eco-layers

# the routed ECO netlist against the netlist of the edit, before its routing
eco-equivalence: eco require-equivalence
	$(MAKE) --no-print-directory equivalence-pair-recipe NETLIST=$(ECO_PNR_DIR)/final.v \
	  EQUIVALENCE_GOLDEN=$(ECO_PNR_DIR)/eco_edited.v EQUIVALENCE_DIR=$(ECO_PNR_DIR)/equivalence_edit

eco-views: eco-final
	$(MAKE) --no-print-directory views-recipe PNR_DIR=$(ECO_PNR_DIR) VIEWS_DIR=$(ECO_DIR)/views

# the own checks on the ECO layout, with the release's floorplan as the reference
eco-own-checks: eco-final
	@$(dry_run_stop) status=0; \
	$(PYTHON) checks/floorplan_check.py --settings flow/settings.tcl --floorplan $(PNR_DIR)/floorplan.def \
	  --placed $(ECO_PNR_DIR)/final.def --chains $(ECO_PNR_DIR)/scan_chains.txt --no-spares-unused || status=1; \
	$(PYTHON) checks/vt_share.py $(ECO_PNR_DIR)/final.def || status=1; \
	$(PYTHON) checks/pd_latency.py $(ECO_PNR_DIR)/final.v || status=1; \
	$(PYTHON) checks/transport_spacing.py $(ECO_PNR_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory check-scan-shift PNR_DIR=$(ECO_PNR_DIR) CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-reset-xprop SYNTH_DIR=$(ECO_DIR)/synth XPROP_RTL_DIR=$(ECO_SRC)/rtl \
	  CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-clock-tree PNR_DIR=$(ECO_PNR_DIR) CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	exit $$status

clean-pnr:
	rm -rf $(PNR_DIR) $(STAMP_DIR)/floorplan.sha256 $(STAMP_DIR)/place.sha256 \
	  $(STAMP_DIR)/trial_route.sha256 $(STAMP_DIR)/picture.sha256 $(STAMP_DIR)/clone.sha256 \
	  $(STAMP_DIR)/cts.sha256 $(STAMP_DIR)/route.sha256 $(STAMP_DIR)/gds.sha256 \
	  $(STAMP_DIR)/final_timing.sha256 $(STAMP_DIR)/final_picture.sha256

# continuous integration: function checks, flow through placement, equivalence, early sign-off, own checks
.PHONY: ci check-vt-share-selftest check-pd-latency-selftest check-transport-spacing-selftest \
  check-abstract-selftest
ci:
	bash checks/ci.sh

check-vt-share-selftest:
	$(PYTHON) tests/cases/vt_share/run_cases.py

check-pd-latency-selftest:
	$(PYTHON) tests/cases/pd_latency/run_cases.py

check-transport-spacing-selftest:
	$(PYTHON) tests/cases/transport_spacing/run_cases.py

check-abstract-selftest:
	$(PYTHON) tests/cases/abstract_compare/run_cases.py

# hand mutants of the CLIP flag and the BUILD fields: each patch in tests/mutants is applied to a copy of the
# tree, and the sign-off runs that copy's bench from the copy's root. The unpatched copy must pass first.
# A mutant counts as caught only when the verdict is a failure and bench runs of report.json fail with
# BENCH FAIL, so a copy that does not build is not a catch.
HAND_MUTANT_DIR = $(BUILD_DIR)/hand_mutants
HAND_MUTANTS = $(sort $(wildcard tests/mutants/*.patch))
HAND_MUTANT_CONFIG ?= signoff/$(TOP).toml
HAND_MUTANT_SOURCES = rtl tb model tests/cases design.json designs signoff doc/specification.rst
.PHONY: hand-mutants
hand-mutants:
	@[ -n "$(HAND_MUTANTS)" ] || { echo "hand-mutants: there is no mutant in tests/mutants"; exit 1; }
	@bench_failures() { \
	  $(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	    print(" ".join(i["name"][4:] for i in items if i["name"].startswith("run/") and i["status"] == "fail" \
	    and i["text"].startswith("BENCH FAIL")))' $$1/signoff/report.json 2>/dev/null; \
	}; \
	run_bench() { \
	  root=$$(realpath $$1); \
	  (cd $$root/src && signoff run $(HAND_MUTANT_CONFIG) --only bench --out $$root/signoff) > $$root/signoff.log 2>&1; \
	  tail -n 1 $$root/signoff.log | cut -d' ' -f1-2; \
	}; \
	dir=$(HAND_MUTANT_DIR)/unpatched; \
	rm -rf $$dir && mkdir -p $$dir/src && cp -r --parents $(HAND_MUTANT_SOURCES) $$dir/src || exit 1; \
	verdict=$$(run_bench $$dir); \
	if [ "$$verdict" != "SIGNOFF PARTIAL" ] || grep -q '^FAIL' $$dir/signoff.log; then \
	  echo "hand-mutants: the unpatched copy does not pass its bench ($${verdict:-no verdict}), see $$dir/signoff.log"; \
	  exit 1; \
	fi; \
	echo "unpatched copy: bench passed"; \
	missed=0; \
	for mutant in $(HAND_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  dir=$(HAND_MUTANT_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(HAND_MUTANT_DIR)/unpatched/src $$dir/src \
	    && patch -d $$dir/src -p1 --no-backup-if-mismatch < $$mutant > $$dir/patch.log 2>&1 \
	    || { echo "ERROR  $$name: the mutant copy could not be made, see $$dir"; missed=$$((missed + 1)); continue; }; \
	  verdict=$$(run_bench $$dir); \
	  failing=$$(bench_failures $$dir); \
	  if [ "$$verdict" = "SIGNOFF FAIL" ] && [ -n "$$failing" ]; then \
	    echo "caught $$name: $$verdict, failing runs $$failing"; \
	  else \
	    echo "MISSED $$name: $${verdict:-no verdict}, no bench run failed with BENCH FAIL, see $$dir/signoff.log"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "hand-mutants: $$missed of $(words $(HAND_MUTANTS)) mutants not caught"; \
	[ $$missed -eq 0 ]
