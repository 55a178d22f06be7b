.PHONY: measure measure-selftest

SIGNOFF_VARIANT ?= eco
MEASURE_NETLIST ?= build/flow/results/asap7/srsce/$(SIGNOFF_VARIANT)/6_final.v
MEASURE_WORK ?= build/measure
MEASURE_SEED ?= 1

measure:
	MEASURE_WORK=$(MEASURE_WORK) MEASURE_SEED=$(MEASURE_SEED) checks/measure.sh measure $(MEASURE_NETLIST)

measure-selftest:
	MEASURE_WORK=$(MEASURE_WORK) MEASURE_SEED=$(MEASURE_SEED) checks/measure.sh selftest
