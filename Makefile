# Lingen-VTX build: RTL checks, both levels through the flow, sign-off.

SHELL := /bin/bash
.ONESHELL:
.DEFAULT_GOAL := help

RTL         := $(sort $(wildcard rtl/*.sv))
STAGE       := flow/stage.sh
LANE_FLOW   := $(sort $(wildcard flow/vtx_lane/*)) $(wildcard constraints/vtx_lane_*.sdc)
CHIP_FLOW   := $(sort $(wildcard flow/vtx_chip/*)) $(wildcard constraints/vtx_chip_*.sdc)
LANE_STAMPS := build/vtx_lane/stamps
CHIP_STAMPS := build/vtx_chip/stamps

.PHONY: help
help:
	@echo "make ci            the checks that CI runs"
	@echo "make model         Murphi models of the link scheduler"
	@echo "make bench         testbench runs on the RTL through signoff"
	@echo "make lane-STAGE    vtx_lane: synth floorplan place cts route finish abstract"
	@echo "make chip-STAGE    vtx_chip: synth floorplan place cts route finish"
	@echo "make signoff       every level from a clean checkout to GDS, then sign-off"

# MODELS

.PHONY: model
model:
	$(MAKE) -C model/murphi

# LANE STAGES

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-finish lane-abstract
lane-synth:
	$(STAGE) vtx_lane synth "do-yosys-canonicalize do-yosys do-1_synth" $(RTL) $(LANE_FLOW)
lane-floorplan: lane-synth
	$(STAGE) vtx_lane floorplan "do-floorplan" $(LANE_STAMPS)/synth $(LANE_FLOW)
lane-place: lane-floorplan
	$(STAGE) vtx_lane place "do-place" $(LANE_STAMPS)/floorplan
lane-cts: lane-place
	$(STAGE) vtx_lane cts "do-cts" $(LANE_STAMPS)/place
lane-route: lane-cts
	$(STAGE) vtx_lane route "do-route" $(LANE_STAMPS)/cts
lane-finish: lane-route
	$(STAGE) vtx_lane finish "do-finish do-gds" $(LANE_STAMPS)/route

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
lane-abstract: lane-finish
	$(STAGE) vtx_lane abstract_fast "do-generate_abstract CORNERS=fast" $(LANE_STAMPS)/finish
	$(STAGE) vtx_lane abstract_typ "do-generate_abstract CORNERS=typ" $(LANE_STAMPS)/abstract_fast
	$(STAGE) vtx_lane abstract_slow "do-generate_abstract CORNERS=slow" $(LANE_STAMPS)/abstract_typ

# CHIP STAGES

.PHONY: chip-synth chip-floorplan chip-place chip-cts chip-route chip-finish
chip-synth:
	$(STAGE) vtx_chip synth "do-yosys-canonicalize do-yosys do-1_synth" $(RTL) $(CHIP_FLOW)
chip-floorplan: chip-synth
	$(STAGE) vtx_chip floorplan "do-floorplan" $(CHIP_STAMPS)/synth $(CHIP_FLOW)
chip-place: chip-floorplan
	$(STAGE) vtx_chip place "do-place" $(CHIP_STAMPS)/floorplan
chip-cts: chip-place
	$(STAGE) vtx_chip cts "do-cts" $(CHIP_STAMPS)/place
chip-route: chip-cts
	$(STAGE) vtx_chip route "do-route" $(CHIP_STAMPS)/cts
chip-finish: chip-route
	$(STAGE) vtx_chip finish "do-finish do-gds" $(CHIP_STAMPS)/route
