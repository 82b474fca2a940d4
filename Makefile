# Polarization tracker

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

-include tools/sim.mk
include flow/tracker_part.mk
include tools/flow.mk
include flow/tracker_top.mk

.PHONY: help
help:
	@echo "make part: the partition from synthesis to placed database, timing reports and abstract views"
	@echo "make synthesis floorplan power-grid scan global-place scan-stitch detail-place timing abstract"
	@echo "make ci-flow check-floorplan test-flow-checks eqcheck-part synthesis-top"
