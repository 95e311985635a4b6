SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 8
BUILD_DIR ?= build
TOP ?= aquarius_duc
SCQAM_CHANNELS ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# tool commands and the synthesis recipe
-include tools/tools.mk

PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

NETLIST ?= $(BUILD_DIR)/synth/$(TOP).v
SDC_FILE ?= constraints/$(TOP).func.sdc
PNR_DIR ?= $(BUILD_DIR)/pnr
LOG_DIR = $(PNR_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps

export FLOW_HOME NUM_THREADS NETLIST SDC_FILE PNR_DIR

SDC_FILES = $(wildcard constraints/*.sdc)
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) $(wildcard tools/synth.tcl tools/tools.mk)
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(PNR_DIR)/floorplan.odb $(SDC_FILES) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl
TRIAL_ROUTE_INPUTS = $(PNR_DIR)/floorplan.odb flow/settings.tcl flow/trial_route.tcl
PICTURE_INPUTS = $(PNR_DIR)/place.def flow/settings.tcl flow/picture.tcl

# A stage runs again only when the sha256 of its inputs and settings differs from the one kept in
# its stamp, so a netlist or database rewritten with the same content does not start the next stage.
# $(1) stage, $(2) input files, $(3) files the stage writes, $(4) command
define run_stage
@mkdir -p $(STAMP_DIR) $(LOG_DIR)
@for input in $(2); do \
  [ -f "$$input" ] || { echo "$(1): input $$input is missing"; exit 1; }; \
done
@hash=$$( { sha256sum $(2); echo "$(TOP) $(SCQAM_CHANNELS) $(FLOW_HOME)"; } | sha256sum | cut -d' ' -f1 ); \
stamp=$(STAMP_DIR)/$(1).sha256; \
if [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
  echo "$(1): inputs unchanged, kept"; \
else \
  rm -f $$stamp; \
  start=$$SECONDS; \
  $(4) > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(1).log; echo "$(1): failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
  echo "$(1): done in $$((SECONDS - start)) s, log $(LOG_DIR)/$(1).log"; \
  echo $$hash > $$stamp; \
fi
endef

.PHONY: all synth floorplan place trial_route picture doc-picture check-floorplan check-floorplan-selftest ci-flow \
  eqcheck-ci cts route final signoff clean-pnr require-pnr require-synth require-equivalence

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
ifndef EQCHECK_RECIPE
	@echo "tools/tools.mk is missing or defines no EQCHECK_RECIPE: the equivalence check cannot run"; exit 1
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

trial_route: floorplan
	$(call run_stage,trial_route,$(TRIAL_ROUTE_INPUTS),$(PNR_DIR)/trial_route.odb,$(PNR) -exit flow/trial_route.tcl)
	@grep -h '^trial route:' $(LOG_DIR)/trial_route.log

picture: place
	$(call run_stage,picture,$(PICTURE_INPUTS),$(PNR_DIR)/layout.png,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl)
	@echo "picture: $(PNR_DIR)/layout.png"

# the picture in doc/ is the placement picture reduced in size and colours
doc-picture: picture
	convert $(PNR_DIR)/layout.png -resize 1600x -colors 32 doc/layout.png

check-floorplan: place
	$(PYTHON) checks/floorplan_check.py --settings flow/settings.tcl --floorplan $(PNR_DIR)/floorplan.def \
	  --placed $(PNR_DIR)/place.def --chains $(PNR_DIR)/scan_chains.txt

check-floorplan-selftest:
	$(PYTHON) tests/cases/floorplan_check/run_cases.py

# continuous integration: synthesis, floorplan and placement, which stop on an unconstrained endpoint,
# a constraint that matches nothing, a macro out of place or an open supply, then the pin access of
# a capture sram and the floorplan and scan targets
ci-flow: check-floorplan check-floorplan-selftest trial_route

# equivalence of the placed netlist (chains stitched, repaired) with the RTL in functional mode
eqcheck-ci: place require-equivalence
	$(MAKE) --no-print-directory equivalence-recipe NETLIST=$(PNR_DIR)/place.v

.PHONY: equivalence-recipe
equivalence-recipe:
	$(EQCHECK_RECIPE)

cts route final signoff:
	@echo "$@: this stage has no script yet, so nothing was built or checked"; exit 1

clean-pnr:
	rm -rf $(PNR_DIR) $(STAMP_DIR)/floorplan.sha256 $(STAMP_DIR)/place.sha256 \
	  $(STAMP_DIR)/trial_route.sha256 $(STAMP_DIR)/picture.sha256
