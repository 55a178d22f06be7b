.PHONY: views views-check views-selftest

# hand-off views of the signed-off layout

VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SOURCE ?= $(SIGNOFF_RESULTS)
VIEWS_STAGE ?= 6_final
# extracted by the flow's final stage, or estimated from the placement for a database that is not yet routed
VIEWS_PARASITICS ?= extracted
VIEWS_THREADS ?= 4
VIEWS_INPUT = $(VIEWS_SOURCE)/$(VIEWS_STAGE).gds
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,srsce.gds srsce.lef srsce.v srsce_physical.v srsce_func.sdc srsce_shift.sdc \
  srsce_ss.spef srsce_ff.spef srsce_ss.lib srsce_ff.lib)
views_flow_corner_ss = slow
views_flow_corner_ff = fast
VIEWS_ORFS = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
  VIEWS_DATABASE=$(abspath $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/stages.mk \
  WORK_HOME=$(abspath $(VIEWS_WORK))/flow NUM_CORES=$(VIEWS_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
VIEWS_PYTHON = $(shell $(VIEWS_ORFS) print-PYTHON_EXE | sed -n 's/^PYTHON_EXE: //p')

views: $(VIEWS_FILES)
	$(MAKE) --no-print-directory views-check

$(VIEWS_DIR)/srsce.gds: $(VIEWS_INPUT)
	mkdir -p $(VIEWS_WORK)
	cp $< $@

$(VIEWS_DIR)/srsce.lef $(VIEWS_DIR)/srsce.v $(VIEWS_DIR)/srsce_physical.v &: $(VIEWS_INPUT) flow/views_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract

# the platform's extraction rules hold one process corner, so the final stage's extraction serves both corners
ifeq ($(VIEWS_PARASITICS),extracted)
$(VIEWS_DIR)/srsce_%.spef: $(VIEWS_INPUT)
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_SOURCE)/$(VIEWS_STAGE).spef $@
else ifeq ($(VIEWS_PARASITICS),placement)
$(VIEWS_DIR)/srsce_%.spef: $(VIEWS_INPUT) flow/views_spef.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_CORNER=$* $(VIEWS_ORFS) CORNERS=$(views_flow_corner_$*) run RUN_SCRIPT=$(CURDIR)/flow/views_spef.tcl \
	  RUN_LOG_NAME_STEM=views_spef_$*
else
$(error VIEWS_PARASITICS is extracted or placement)
endif

# write_timing_model counts the driving cell of the clock port into every arc, so the model is written from a
# copy of the functional view without driving cells, whose port budgets count from the clock (the model's
# session keeps the clocks ideal while it reads them)
$(VIEWS_WORK)/srsce_func_model.sdc: $(VIEWS_DIR)/srsce_func.sdc
	mkdir -p $(VIEWS_WORK)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@
	! grep -n 'reference_pin\|^[[:space:]]*source' $@

# one session for each corner, with only that corner's libraries loaded, since with both loaded the fast model
# would take the slow corner's clock-to-output
$(VIEWS_DIR)/srsce_%.lib: $(VIEWS_DIR)/srsce_%.spef $(VIEWS_WORK)/srsce_func_model.sdc flow/views_model.tcl
	VIEWS_CORNER=$* $(VIEWS_ORFS) CORNERS=$(views_flow_corner_$*) run RUN_SCRIPT=$(CURDIR)/flow/views_model.tcl \
	  RUN_LOG_NAME_STEM=views_model_$*

# each mode's constraints as a standalone file: the reference register that sign-off's procedure chooses on
# this layout, with both corners loaded, named literally, and no file sourced
$(VIEWS_DIR)/srsce_%.sdc: constraints/srsce_%.sdc flow/views_sdc.tcl $(VIEWS_DIR)/srsce_ss.spef $(VIEWS_DIR)/srsce_ff.spef
	mkdir -p $(VIEWS_WORK)
	VIEWS_MODE=$* $(VIEWS_ORFS) CORNERS='slow fast' run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
	  RUN_LOG_NAME_STEM=views_sdc_$*

# flat timing of the netlist and each corner's parasitics: every mode's constraints, and the figures that the
# models are held to
views-check: $(VIEWS_WORK)/srsce_func_model.sdc
	for corner in ss ff; do \
	  for task in func shift model; do \
	    VIEWS_CORNER=$$corner VIEWS_TASK=$$task $(VIEWS_ORFS) CORNERS=$$([ $$corner = ss ] && echo slow || echo fast) \
	      run RUN_SCRIPT=$(CURDIR)/flow/views_flat.tcl RUN_LOG_NAME_STEM=views_flat_$${corner}_$$task > /dev/null || \
	      { echo "flat timing $$corner $$task failed, see $(VIEWS_WORK)/flow/logs"; exit 1; }; \
	  done; \
	done
	$(VIEWS_PYTHON) flow/views_check.py --views $(VIEWS_DIR) --parasitics $(VIEWS_PARASITICS)

# the check must fail on copies of the views with a known fault: a renamed LEF pin, a LEF without obstructions,
# a shifted arc in each model, a missing parasitics file and a mode's constraints that source a file, each
# against the flat figures of the last views-check
views-selftest:
	$(VIEWS_PYTHON) flow/views_check.py --views $(VIEWS_DIR) --parasitics $(VIEWS_PARASITICS) \
	  --selftest $(VIEWS_WORK)/selftest
