.PHONY: all synth floorplan place cts route final eco signoff own-checks check-place check-floorplan early picture picture-final bumps clean-flow FORCE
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
	@$(call stage_key,$@,$<,constraints/srsce_func.sdc flow/flow.sdc)

$(FLOW_BUILD)/floorplan.key: $(FLOW_BUILD)/netlist.key FORCE
	@$(call stage_key,$@,$<,flow/config.mk flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl)

$(FLOW_BUILD)/place.key: $(FLOW_BUILD)/floorplan.key FORCE
	@$(call stage_key,$@,$<,flow/config.mk flow/scan_stitch.tcl flow/port_buffers.tcl flow/place_repair.tcl flow/place_report.tcl)

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_BUILD)/synth.key
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys

# the constraints reach the database here, so a change to them needs no new synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_BUILD)/netlist.key $(FLOW_RESULTS)/1_2_yosys.v
	cp flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.key $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_BUILD)/place.key $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: check-place

# clock tree, routing, streaming and the flavour ECO
# these stages read flow/stages.mk, which adds their settings to flow/config.mk, so that a change to them
# reruns no stage before the clock tree
ORFS_LATE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/stages.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/srsce/eco

$(FLOW_BUILD)/cts.key: $(FLOW_BUILD)/place.key FORCE
	@$(call stage_key,$@,$<,flow/stages.mk flow/cts.tcl flow/cts_repair.tcl flow/clock_slew.tcl flow/port_buffers.tcl)

$(FLOW_BUILD)/route.key: $(FLOW_BUILD)/cts.key FORCE
	@$(call stage_key,$@,$<,flow/stages.mk)

$(FLOW_BUILD)/final.key: $(FLOW_BUILD)/route.key FORCE
	@$(call stage_key,$@,$<,flow/stages.mk flow/final_rc.tcl)

$(FLOW_BUILD)/eco.key: $(FLOW_BUILD)/final.key FORCE
	@$(call stage_key,$@,$<,flow/stages.mk flow/eco_flavour.tcl flow/hold_swap.tcl constraints/srsce_func.sdc)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_BUILD)/cts.key $(FLOW_RESULTS)/3_place.odb
	$(ORFS_LATE) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_BUILD)/route.key $(FLOW_RESULTS)/4_cts.odb
	$(ORFS_LATE) do-route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_BUILD)/final.key $(FLOW_RESULTS)/5_route.odb
	$(ORFS_LATE) do-finish do-gds

# the ECO changes threshold voltage flavours on the routed database and writes it as the fill stage of the eco
# variant, whose report and stream steps then run as for the base
$(ECO_RESULTS)/6_final.gds: $(FLOW_BUILD)/eco.key $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(ECO_RESULTS)
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_flavour.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS_LATE) FLOW_VARIANT=eco do-6_report do-gds

cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds
eco: $(ECO_RESULTS)/6_final.gds

# whole sign-off of the ECO's layout, with the project's own checks and the two measurements on it run
# beside it; every step runs, and the target fails if any of them failed
SIGNOFF_VARIANT ?= eco
SIGNOFF_RESULTS = $(FLOW_BUILD)/results/asap7/srsce/$(SIGNOFF_VARIANT)
SIGNOFF_THREADS ?= 8
# --record renews runs/signoff.csv with the run's figures
SIGNOFF_FLAGS ?=
OWN_CHECKS_LOG = build/checks/own_checks.log

signoff: $(SIGNOFF_RESULTS)/6_final.gds
	mkdir -p build/checks
	status=0; \
	$(MAKE) --no-print-directory own-checks > $(OWN_CHECKS_LOG) 2>&1 & checks=$$!; \
	signoff run signoff/srsce.toml -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	wait $$checks || status=1; \
	grep -E '^(CLOCKS|SLVT|XPROP|SCAN|MEASURE)|^own check' $(OWN_CHECKS_LOG); \
	exit $$status

# the project's own checks and the measurements on the signed-off layout, each run whatever the others gave
own-checks:
	status=0; \
	CLOCKS_DATABASE=$(SIGNOFF_RESULTS)/6_final.odb $(MAKE) check-clocks || { status=1; echo "own check failed: clocks"; }; \
	$(MAKE) check-slvt CHECK_RESULTS=$(SIGNOFF_RESULTS) || { status=1; echo "own check failed: slvt"; }; \
	$(MAKE) check-xprop CHECK_NETLIST=$(SIGNOFF_RESULTS)/6_final.v || { status=1; echo "own check failed: xprop"; }; \
	$(MAKE) check-scan CHECK_RESULTS=$(SIGNOFF_RESULTS) || { status=1; echo "own check failed: scan"; }; \
	$(MAKE) measure-selftest || { status=1; echo "own check failed: measure-selftest"; }; \
	$(MAKE) measure MEASURE_NETLIST=$(SIGNOFF_RESULTS)/6_final.v || { status=1; echo "own check failed: measure"; }; \
	exit $$status

# checks of the placed design
check-place: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/srsce.toml --early $(FLOW_RESULTS)/3_place.odb

picture: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture

picture-final: $(SIGNOFF_RESULTS)/6_final.gds
	$(ORFS_LATE) FLOW_VARIANT=$(SIGNOFF_VARIANT) PICTURE_STAGE=6_final run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture

bumps: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=3_bumps

clean-flow:
	rm -rf $(FLOW_BUILD)

# model, unit benches and sign-off of the function

CASES := workload stall240 lat192 lat480 occasions radix small48 fullscale
SIGNOFF_JOBS ?= 8

.PHONY: test model cases units bench signoff-function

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

# the command that the continuous integration runs: the function sign-off runs beside the flow to global
# placement, each as a make of its own, since the flow's steps must not run in parallel
test: model units
	status=0; \
	$(MAKE) --no-print-directory signoff-function & function=$$!; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$function || status=1; \
	exit $$status

include checks/checks.mk
include checks/ci.mk
include flow/views.mk
include checks/measure.mk
