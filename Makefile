# Lingen-VTX build: RTL checks, both levels through the flow, sign-off.

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.ONESHELL:
.DEFAULT_GOAL := help

RTL         := $(sort $(wildcard rtl/*.sv))
STAGE       := flow/stage.sh
LANE_FLOW   := $(sort $(wildcard flow/vtx_lane/*)) flow/clock_groups.tcl flow/spare_cells.tcl $(wildcard constraints/vtx_lane_*.sdc)

# Each chip stage reruns when its own hooks change, and every stage when the settings or
# constraints do.
CHIP_SETUP     := flow/vtx_chip/config.mk $(sort $(wildcard constraints/vtx_chip_*.sdc))
CHIP_FLOORPLAN := $(addprefix flow/vtx_chip/,scan_taps.tcl pad_ring.tcl scan_replace.tcl floorplan.tcl pdn.tcl tracks.tcl fastroute.tcl)
CHIP_PLACE     := $(addprefix flow/vtx_chip/,global_place.tcl scan_stitch.tcl spare_groups.tcl fanout_trees.tcl supplies.tcl) \
                  flow/spare_cells.tcl
CHIP_CTS       := flow/vtx_chip/cts.tcl $(sort $(wildcard flow/vtx_chip/clock_*.tcl)) flow/clock_groups.tcl
CHIP_GRT       := flow/vtx_chip/route_antenna.tcl
LANE_STAMPS := build/vtx_lane/stamps
CHIP_STAMPS := build/vtx_chip/stamps
LANE_VIEWS  := $(addprefix build/vtx_lane/results/ihp-sg13g2/vtx_lane/base/,vtx_lane.lef vtx_lane_slow.lib vtx_lane_fast.lib vtx_lane_typ.lib)

.PHONY: help
help:
	@echo "make ci            the checks that CI runs"
	@echo "make model         Murphi models of the link scheduler"
	@echo "make bench         testbench runs on the RTL through signoff"
	@echo "make lane-STAGE    vtx_lane: synth floorplan place cts grt route finish abstract"
	@echo "make chip-STAGE    vtx_chip: synth floorplan place cts grt route finish"
	@echo "make signoff       every level from a clean checkout to GDS, then sign-off"

# MODELS

.PHONY: model
model:
	$(MAKE) -C model/murphi

# LANE STAGES

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-finish lane-abstract
lane-synth:
	$(STAGE) vtx_lane synth "do-yosys-canonicalize do-yosys do-1_synth" $(RTL) $(LANE_FLOW)
lane-floorplan: lane-synth
	$(STAGE) vtx_lane floorplan "do-floorplan" $(LANE_STAMPS)/synth $(LANE_FLOW)
lane-place: lane-floorplan
	$(STAGE) vtx_lane place "do-place" $(LANE_STAMPS)/floorplan
lane-cts: lane-place
	$(STAGE) vtx_lane cts "do-cts" $(LANE_STAMPS)/place
lane-grt: lane-cts
	$(STAGE) vtx_lane grt "do-5_1_grt" $(LANE_STAMPS)/cts
lane-route: lane-grt
	$(STAGE) vtx_lane route "do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" $(LANE_STAMPS)/grt
lane-finish: lane-route
	$(STAGE) vtx_lane finish "do-finish do-gds" $(LANE_STAMPS)/route

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The views are written from
# 6_views, the final lane without the driving cells of its constraints.
lane-abstract: lane-finish
	flow/lane_views.sh $(LANE_RESULTS)
	$(STAGE) vtx_lane abstract_fast "do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast" \
	  $(LANE_STAMPS)/finish $(LANE_RESULTS)/6_views.sdc
	$(STAGE) vtx_lane abstract_typ "do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typ" $(LANE_STAMPS)/abstract_fast
	$(STAGE) vtx_lane abstract_slow "do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow" $(LANE_STAMPS)/abstract_typ

# CHIP STAGES

.PHONY: chip-synth chip-floorplan chip-place chip-cts chip-grt chip-route chip-finish chip-fill
chip-synth:
	$(STAGE) vtx_chip synth "do-yosys-canonicalize do-yosys do-1_synth" $(RTL) $(CHIP_SETUP) $(LANE_VIEWS)
chip-floorplan: chip-synth
	$(STAGE) vtx_chip floorplan "do-floorplan" $(CHIP_STAMPS)/synth $(CHIP_SETUP) $(CHIP_FLOORPLAN) $(LANE_VIEWS)
chip-place: chip-floorplan
	$(STAGE) vtx_chip place "do-place" $(CHIP_STAMPS)/floorplan $(CHIP_PLACE)
chip-cts: chip-place
	$(STAGE) vtx_chip cts "do-cts run RUN_SCRIPT=$(CURDIR)/flow/vtx_chip/clock_shift_hold.tcl" $(CHIP_STAMPS)/place $(CHIP_CTS)
chip-grt: chip-cts
	$(STAGE) vtx_chip grt "do-5_1_grt" $(CHIP_STAMPS)/cts $(CHIP_GRT)
# The routed database is repaired with extracted parasitics before the filler cells go in.
chip-route: chip-grt
	$(STAGE) vtx_chip route "do-5_2_route" $(CHIP_STAMPS)/grt
	flow/vtx_chip/route_repair.sh build/vtx_chip
	$(STAGE) vtx_chip fillcell "do-5_3_fillcell do-5_route do-5_route.sdc" $(CHIP_STAMPS)/route \
	  $(CHIP_RESULTS)/5_2_route.repaired
# The flow's final timing, one corner and mode a session, in reports/6_timing_CORNER_MODE.rpt.
CHIP_REPORT := flow/vtx_chip/report_corner.tcl
chip-finish: chip-route
	$(STAGE) vtx_chip finish "do-finish do-gds" $(CHIP_STAMPS)/fillcell
	for corner in slow fast; do
	  for mode in func shift; do
	    $(STAGE) vtx_chip report_$${corner}_$$mode "run RUN_SCRIPT=$(CURDIR)/$(CHIP_REPORT) CORNERS=$$corner REPORT_MODE=$$mode" \
	      $(CHIP_STAMPS)/finish $(CHIP_REPORT)
	  done
	done
	openroad -python -exit -no_init flow/vtx_chip/report_routes.py $(CHIP_RESULTS)/6_final.odb > $(CHIP_REPORTS)/6_routes.rpt

# Seal ring and fill go into a copy of the final GDS, the one that sign-off reads.
chip-fill: chip-finish
	flow/fill.sh $(CHIP_RESULTS)/6_final.gds $(CHIP_RESULTS)/6_final_filled.gds

# Views of the placed lane let the top synthesize before the lane is routed.
.PHONY: lane-abstract-placed
lane-abstract-placed: lane-place
	$(STAGE) vtx_lane placed_fast "do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=3_place" $(LANE_STAMPS)/place
	$(STAGE) vtx_lane placed_typ "do-generate_abstract CORNERS=typ ABSTRACT_SOURCE=3_place" $(LANE_STAMPS)/placed_fast
	$(STAGE) vtx_lane placed_slow "do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=3_place" $(LANE_STAMPS)/placed_typ

# CI

LANE_RESULTS := build/vtx_lane/results/ihp-sg13g2/vtx_lane/base
CHIP_RESULTS := build/vtx_chip/results/ihp-sg13g2/vtx_chip/base
CHIP_REPORTS := build/vtx_chip/reports/ihp-sg13g2/vtx_chip/base
CI_STEPS := ci-lane-flow ci-lane-checks ci-lane-early ci-chip-early ci-chip-checks ci-drc-bad
FUNCTION_STEPS := ci-chip-function ci-lane-function ci-eco-function ci-metal-function

# The function checks of the three levels run beside the flow steps, each with its own log.
.PHONY: ci $(CI_STEPS) $(FUNCTION_STEPS)
ci:
	@passed=0; failed=0
	mkdir -p build/ci
	# Both patched copies first, since two function steps read the late change's copy.
	$(MAKE) --no-print-directory metal-src > build/ci/sources.log 2>&1 || { cat build/ci/sources.log; exit 1; }
	pids=""
	for step in $(FUNCTION_STEPS); do
	  $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1 &
	  pids="$$pids $$!"
	done
	for step in $(CI_STEPS); do
	  echo "== $$step"
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step FAILED"; fi
	done
	set -- $$pids
	for step in $(FUNCTION_STEPS); do
	  if wait $$1; then status=0; else status=1; fi
	  echo "== $$step"
	  cat build/ci/$$step.log
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step FAILED"; fi
	  shift
	done
	echo "$$passed passed, $$failed failed"
	[ $$failed -eq 0 ]

ci-chip-function:
	signoff run signoff/vtx_chip.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/chip_function

ci-lane-function:
	signoff run signoff/vtx_lane.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/lane_function

# The late change's bench, coverage and mutants on the patched copy of the sources.
ci-eco-function: eco-src
	signoff run signoff/vtx_chip_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/eco_function

# The metal-only change's bench, coverage and mutants on its patched copy.
ci-metal-function: metal-src
	signoff run signoff/vtx_chip_metal.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/metal_function

ci-lane-flow: lane-place

ci-lane-checks: lane-place
	DATABASE=$(LANE_RESULTS)/3_3_place_gp.odb openroad -exit -no_init flow/check_flow.tcl
	LEVEL=vtx_lane DATABASE=$(LANE_RESULTS)/3_place.odb openroad -exit -no_init flow/check_floorplan.tcl

ci-lane-early: lane-place
	signoff run signoff/vtx_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/ci/lane_early

ci-chip-early: lane-abstract-placed
	$(MAKE) --no-print-directory chip-synth
	signoff run signoff/vtx_chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v --out build/ci/chip_early

# The recommended-rule check fed two layouts that break TM2.bR, a clean one and none; the case
# on the chip's own GDS runs in make own-checks-bad.
ci-drc-bad:
	tests/drc/run_bad_inputs.sh build/ci/drc

# The chip is placed on the placed lane's views, for the floorplan and spare groups.
ci-chip-checks: lane-abstract-placed
	$(MAKE) --no-print-directory chip-place
	LEVEL=vtx_chip DATABASE=$(CHIP_RESULTS)/3_place.odb openroad -exit -no_init flow/check_floorplan.tcl

# SIGN-OFF

SIGNOFF_LEVELS := vtx_lane vtx_chip vtx_chip_eco vtx_chip_metal
SIGNOFF_JOBS   := 8
# make signoff RELEASE=1 applies the release bars in every level's run, and RECORD=1 writes each
# level's figures to runs/signoff.csv (after a change that moves them; the file is then committed).
SIGNOFF_FLAGS  := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
# The release bars compare each level's figures with its record, so the sign-off command refuses
# to write the record in the same run: RECORD=1 comes first, in a run of its own.
ifeq ($(filter 1,$(RELEASE))$(filter 1,$(RECORD)),11)
$(error RELEASE=1 and RECORD=1 cannot be combined: record with RECORD=1 first, then run RELEASE=1)
endif

# One level's sign-off, its output in build/signoff/LEVEL.log; its verdict is read afterwards.
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1) \
  > build/signoff/$(1).log 2>&1 || true

# Every level and every own check runs whatever the earlier ones gave. The lane signs off beside
# the chip's flow, the frozen chip beside the late change's flow, which starts from the frozen
# chip's database, and the late change beside the metal-only flow, which starts from its database. The top's levels check and power read the lane's run, so the lane comes first.
.PHONY: signoff own-checks own-checks-eco own-checks-metal own-checks-bad handoff
signoff: lane-abstract
	mkdir -p build/signoff
	rm -f build/signoff/*.log
	$(call signoff_level,vtx_lane) &
	lane=$$!
	$(MAKE) --no-print-directory chip-fill || true
	wait $$lane
	$(call signoff_level,vtx_chip) &
	chip=$$!
	$(MAKE) --no-print-directory chip-eco || true
	wait $$chip
	$(call signoff_level,vtx_chip_eco) &
	eco=$$!
	$(MAKE) --no-print-directory chip-metal || true
	wait $$eco
	$(call signoff_level,vtx_chip_metal)
	tests/own_checks.sh > build/signoff/own_checks.log 2>&1 &
	frozen=$$!
	tests/own_checks.sh eco > build/signoff/own_checks_eco.log 2>&1 &
	eco=$$!
	tests/own_checks.sh metal > build/signoff/own_checks_metal.log 2>&1 &
	metal=$$!
	: > build/signoff/verdicts.txt
	failed=0
	for level in $(SIGNOFF_LEVELS); do
	  cat build/signoff/$$level.log
	  verdict=$$(grep '^SIGNOFF ' build/signoff/$$level.log | tail -n 1 || true)
	  echo "$$level: $${verdict:-no verdict}" >> build/signoff/verdicts.txt
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac
	done
	for checks in frozen:own_checks eco:own_checks_eco metal:own_checks_metal; do
	  which=$${checks%%:*}
	  log=build/signoff/$${checks#*:}.log
	  if wait $${!which}; then result=passed; else result=failed; failed=1; fi
	  cat $$log
	  echo "own checks, $$which chip: $$result ($$(tail -n 1 $$log))" >> build/signoff/verdicts.txt
	done
	cat build/signoff/verdicts.txt
	[ $$failed -eq 0 ]

# The project's own checks, on the sign-off runs' outputs and the final databases.
own-checks:
	tests/own_checks.sh

# The same checks on the late change's database and its sign-off run.
own-checks-eco:
	tests/own_checks.sh eco

# The same checks on the metal-only chip.
own-checks-metal:
	tests/own_checks.sh metal

# Each own check fed a broken input, which it must reject.
own-checks-bad:
	tests/own_checks.sh bad

# Hand-off views of the four signed-off databases, in build/handoff/LEVEL.
handoff: lane-abstract chip-metal
	flow/handoff/handoff.sh

include eco/eco.mk
include eco/metal_src.mk
include eco/metal.mk
