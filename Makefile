# Rigel-LG build

PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all
all: help

.PHONY: help
help:
	@echo "targets: ci bench model check-model unit-mac unit-keys xcheck scan-sim scan-sim-faults synth-slice place-slice route-slice eco-slice views-slice synth-top place-top cts-top route-top abstract-slice flat-timing measure measure-selftest power-slice grid-analysis ir-peak handoff signoff"

include $(sort $(wildcard mk/*.mk))
