.PHONY: all synth floorplan place cts route final check-place check-floorplan early picture bumps clean-flow FORCE
all: place

# implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD := build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/srsce/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# a stage key is a hash of its inputs' contents and of the previous key, and is rewritten only when it changes
stage_key = mkdir -p $(FLOW_BUILD) && { cat $(2) /dev/null; sha256sum $(3); echo '$(FLOW_DONT_USE)'; } | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

$(FLOW_BUILD)/synth.key: FORCE
	@$(call stage_key,$@,,design.json $(RTL_FILES) flow/config.mk flow/synth.tcl)

$(FLOW_BUILD)/netlist.key: $(FLOW_BUILD)/synth.key FORCE
	@$(call stage_key,$@,$<,constraints/srsce_func.sdc)

$(FLOW_BUILD)/floorplan.key: $(FLOW_BUILD)/netlist.key FORCE
	@$(call stage_key,$@,$<,flow/config.mk flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl)

$(FLOW_BUILD)/place.key: $(FLOW_BUILD)/floorplan.key FORCE
	@$(call stage_key,$@,$<,flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl flow/place_report.tcl)

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_BUILD)/synth.key
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys

# the constraints reach the database here, so a change to them needs no new synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_BUILD)/netlist.key $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/srsce_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.key $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_BUILD)/place.key $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: check-place

# later stages, not yet run in CI
cts: place
	$(ORFS) do-cts
route: cts
	$(ORFS) do-route
final: route
	$(ORFS) do-finish

# checks of the placed design
check-place: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/srsce.toml --early $(FLOW_RESULTS)/3_place.odb

picture: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture

bumps: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=3_bumps

clean-flow:
	rm -rf $(FLOW_BUILD)

# model, unit benches and sign-off of the function

CASES := workload stall240 lat192 lat480 occasions radix small48
SIGNOFF_JOBS ?= 8

.PHONY: test model cases units bench signoff-function early-ci

model:
	python3 model/check_model.py
	for c in $(CASES); do python3 model/replay_case.py tests/cases/$$c || exit 1; done

cases:
	python3 model/make_cases.py

units:
	tests/units/run.sh

bench:
	signoff run signoff/srsce.toml --only lock,design,bench --out build/signoff/bench

signoff-function:
	signoff run signoff/srsce.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early-ci: check-place
	signoff run signoff/srsce.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# the command that the continuous integration runs
test: model units signoff-function check-floorplan early-ci

include checks/checks.mk
