# Included by the Makefile, which runs $(SYNTH_RECIPE) and $(EQUIVALENCE_RECIPE), or called alone as
#   $(MAKE) -f tools/tools.mk synth RTL_FILES="..." SCQAM_CHANNELS=2
#   $(MAKE) -f tools/tools.mk eqcheck NETLIST=build/synth/aquarius_duc.v RTL_FILES="..." SCQAM_CHANNELS=2

# synthesis, place and route, simulation, equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

TOP ?= aquarius_duc
SCQAM_CHANNELS ?= $(if $(filter aquarius_duc4,$(TOP)),4,2)
# gatesyn reads the core; a derivative's netlist takes its own name after synthesis
CORE_TOP ?= aquarius_duc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BUILD_DIR ?= build

# parameters of the top other than the channel count, NAME=VALUE each; the reference of the equivalence
# check takes REF_PARAMETERS, so that a netlist can be held to RTL whose top lacks them
TOP_PARAMETERS ?=
REF_PARAMETERS ?= $(TOP_PARAMETERS)

# slow corner, LVT and SLVT; the SRAM views go last because the first file sets the units
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeram7_128x64.lib \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# synthesis
SYNTH_DIR = $(BUILD_DIR)/synth

define SYNTH_RECIPE
rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/counts.txt
mkdir -p $(SYNTH_DIR)
SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_PARAMETERS="$(strip $(TOP_PARAMETERS))" NETLIST_MODULE=$(TOP) \
  $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(CORE_TOP) $(SCQAM_CHANNELS) $(RTL_FILES) \
  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E 'FLOW-04[02]' $(SYNTH_DIR)/synth.log
head -n 7 $(SYNTH_DIR)/counts.txt
endef

# equivalence of a netlist with the RTL, in functional mode
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Scan outputs are taken off both sides because the RTL ties them low,
# and scan_en is held at 0. A netlist before scan stitching ties them low too, so with
# EQUIVALENCE_ALL_PORTS=1 it is compared at every output with scan_en free.
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIVALENCE_DIR = $(BUILD_DIR)/eqcheck
EQCHECK_REMOVED_PORTS = $(if $(EQUIVALENCE_ALL_PORTS),,scan_out)
EQCHECK_CONSTANTS = $(if $(EQUIVALENCE_ALL_PORTS),,scan_en: 0)
EQCHECK_WALL_S ?= 3600

define EQUIVALENCE_RECIPE
rm -rf $(EQUIVALENCE_DIR)
mkdir -p $(EQUIVALENCE_DIR)/in
$(SYNTH) ref --top $(CORE_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) -G SCQAM_CHANNELS=$(SCQAM_CHANNELS) \
  $(addprefix -G ,$(REF_PARAMETERS)) $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) \
  --findings $(EQUIVALENCE_DIR)/in/ref.found -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
perl -0pe 's{^module\s+$(TOP)\b}{module $(CORE_TOP)}m or die "no module $(TOP)\n"; \
  for my $$port (qw($(EQCHECK_REMOVED_PORTS))) { \
    s{^(module\s+$(CORE_TOP)\s*\()(.*?)(\);)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); \
      $$list =~ s/\s*\b\Q$$port\E\b\s*,|,?\s*\b\Q$$port\E\b//; "$$head$$list$$tail"}mse \
      or die "no header\n"; \
    s{^(\s*)output(\s[^;]*\b\Q$$port\E;)}{$$1wire$$2}m or die "no output $$port\n"; }' \
  $(NETLIST) > $(EQUIVALENCE_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(CORE_TOP)'"; \
  echo "verilog_design2_top: '$(CORE_TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(strip $(SYNTH_LIBS)),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  $(if $(strip $(EQCHECK_CONSTANTS)),echo "constants: {$(EQCHECK_CONSTANTS)}";) \
  echo "hints: ['in/stages']"; \
  echo "threads: 8"; \
  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
  echo "report_json: 'report.json'"; \
} > $(EQUIVALENCE_DIR)/job.yaml
cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -n 5 eqcheck.log; \
  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equivalent"; exit 1; fi
endef

# equivalence of two netlists of the design, gate level on both sides, with scan_en free, so in both
# modes. The checker gives no answer on copies of registers against the RTL, so a netlist with copies
# is held to the first netlist that has them (EQUIVALENCE_GOLDEN).
define EQUIVALENCE_PAIR_RECIPE
rm -rf $(EQUIVALENCE_DIR)
mkdir -p $(EQUIVALENCE_DIR)/in
cp $(EQUIVALENCE_GOLDEN) $(EQUIVALENCE_DIR)/in/golden.v
cp $(NETLIST) $(EQUIVALENCE_DIR)/in/candidate.v
{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(strip $(SYNTH_LIBS)),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "clock: ['clk']"; \
  echo "threads: 8"; \
  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
  echo "report_json: 'report.json'"; \
} > $(EQUIVALENCE_DIR)/job.yaml
cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -n 5 eqcheck.log; \
  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equivalent"; exit 1; fi
endef

comma := ,
space := $(subst x, ,x)

ifeq ($(notdir $(firstword $(MAKEFILE_LIST))),tools.mk)
.PHONY: synth eqcheck
synth:
	$(SYNTH_RECIPE)
eqcheck:
	$(EQUIVALENCE_RECIPE)
endif

# four-state simulation of a bench: $(SIM_RUN) TOP -f FILELIST
SIM_RUN = $(SIM) sim -nospecify --threads 4 --top

# repair's warnings about constant outputs in a stage log: $(TIE_WARNING_CHECK) STAGE LOG
TIE_WARNING_CHECK = $(PYTHON) tools/tie_warnings.py
TIE_WARNING_SELFTEST = $(PYTHON) tools/tie_warnings_cases.py
