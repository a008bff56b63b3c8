# Pujili-LDPC: build, test and layout
.DEFAULT_GOAL := help

-include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: cases model-test bench bench-e1 bench-e2 bench-mutants reset-edges synth equiv floorplan place check-floorplan signoff"
