.DEFAULT_GOAL := help

include flow/flow.mk

.PHONY: help
help:
	@echo "branch-synth branch-floorplan branch-pdn branch-scan branch-gplace branch-dplace branch-place"
	@echo "branch-cts branch-groute branch-route branch-final branch-views"
	@echo "top-synth top-floorplan top-pdn top-scan top-gplace top-dplace top-place"
include checks.mk
include mk/latency.mk
include mk/own_checks.mk
include mk/power.mk
