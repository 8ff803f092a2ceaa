# METAL CHANGE
# Spare cells of the late-change chip are connected in metal alone, from the edits in METAL_EDITS,
# in a work area of its own whose variant is `metal`. METAL_BASE may name a stand-in folder with
# the same final files.

METAL_FLOW     := flow/vtx_chip_metal
METAL_STAMPS   := build/vtx_chip_metal/stamps
METAL_RESULTS  := build/vtx_chip_metal/results/ihp-sg13g2/vtx_chip/metal
METAL_BASE     ?= $(ECO_RESULTS)
METAL_CHANGE   := build/vtx_chip_metal/objects/ihp-sg13g2/vtx_chip/metal/metal.edits
METAL_EDITS    ?= $(METAL_CHANGE)
METAL_SETTINGS := METAL_BASE=$(abspath $(METAL_BASE)) METAL_EDITS=$(abspath $(METAL_EDITS))
# The final report reads the SRAM's Liberty copies, which the work area makes for itself.
METAL_VIEWS    := $(CURDIR)/build/vtx_chip_metal/views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: metal-synth chip-metal
metal-synth: metal-src
	$(STAGE) vtx_chip_metal synth "do-yosys-canonicalize do-yosys do-1_synth" \
	  $$(ls $(METAL_SOURCES)/rtl/*.sv) $(METAL_FLOW)/config.mk $(CHIP_SETUP) $(LANE_VIEWS)

# The access step counts the free Via1 places over each spare output, and the change step writes
# the pin moves and the amended stitch report for the start database, unless
# a trial names its own edits.
chip-metal: metal-synth chip-eco
	$(if $(filter $(METAL_CHANGE),$(METAL_EDITS)),$(STAGE) vtx_chip_metal access \
	  "run RUN_SCRIPT=$(CURDIR)/$(METAL_FLOW)/access.py RUN_LOG_NAME_STEM=6_metal_access $(METAL_SETTINGS)" \
	  $(METAL_STAMPS)/synth $(METAL_BASE)/6_final.odb $(METAL_FLOW)/access.py $(METAL_FLOW)/wires.py $(METAL_FLOW)/config.mk)
	$(if $(filter $(METAL_CHANGE),$(METAL_EDITS)),$(STAGE) vtx_chip_metal change \
	  "run RUN_SCRIPT=$(CURDIR)/$(METAL_FLOW)/change.tcl RUN_LOG_NAME_STEM=6_metal_change $(METAL_SETTINGS)" \
	  $(METAL_STAMPS)/access $(METAL_FLOW)/change.tcl $(METAL_FLOW)/config.mk)
	$(STAGE) vtx_chip_metal edit "run RUN_SCRIPT=$(CURDIR)/$(METAL_FLOW)/edit.tcl RUN_LOG_NAME_STEM=6_metal_edit $(METAL_SETTINGS)" \
	  $(METAL_BASE)/6_final.odb $(METAL_BASE)/6_final.sdc $(METAL_EDITS) $(METAL_FLOW)/config.mk $(METAL_FLOW)/edit.tcl
	$(STAGE) vtx_chip_metal route "run RUN_SCRIPT=$(CURDIR)/$(METAL_FLOW)/route.py RUN_LOG_NAME_STEM=6_metal_route $(METAL_SETTINGS)" \
	  $(METAL_STAMPS)/edit $(METAL_FLOW)/route.py $(METAL_FLOW)/wires.py flow/vtx_chip/fastroute.tcl
	$(STAGE) vtx_chip_metal splice "run RUN_SCRIPT=$(CURDIR)/$(METAL_FLOW)/splice.py RUN_LOG_NAME_STEM=6_metal_splice $(METAL_SETTINGS)" \
	  $(METAL_STAMPS)/route $(METAL_FLOW)/splice.py
	$(STAGE) vtx_chip_metal finish "$(METAL_VIEWS) do-6_report do-gds $(METAL_SETTINGS)" $(METAL_STAMPS)/splice
	for corner in slow fast; do
	  for mode in func shift; do
	    $(STAGE) vtx_chip_metal report_$${corner}_$$mode "run RUN_SCRIPT=$(CURDIR)/$(CHIP_REPORT) CORNERS=$$corner REPORT_MODE=$$mode" \
	      $(METAL_STAMPS)/finish $(CHIP_REPORT)
	  done
	done
	flow/fill.sh $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final_filled.gds
	klayout -b -r $(METAL_FLOW)/base_layers.py -rd before=$(METAL_BASE)/6_final_filled.gds \
	  -rd after=$(METAL_RESULTS)/6_final_filled.gds

# STAND-IN BASE
# Trials run on variant spares of the late-change work area, which adds six spare cells with
# tied inputs in free sites of the scheduler and routes their tie nets.
SPARES_RESULTS := build/vtx_chip_eco/results/ihp-sg13g2/vtx_chip/spares

.PHONY: metal-spares metal-trial metal-bad
metal-spares: chip-eco
	$(STAGE) vtx_chip_eco spares "run RUN_SCRIPT=$(CURDIR)/tests/metal/spares.tcl RUN_LOG_NAME_STEM=6_spares FLOW_VARIANT=spares \
	  SPARES_START=$(CURDIR)/$(ECO_RESULTS)/6_final.odb SPARES_START_SDC=$(CURDIR)/$(ECO_RESULTS)/6_final.sdc" \
	  $(ECO_RESULTS)/6_final.odb tests/metal/spares.tcl
	$(STAGE) vtx_chip_eco spares_finish "do-6_report do-gds FLOW_VARIANT=spares" $(ECO_STAMPS)/spares
	flow/fill.sh $(SPARES_RESULTS)/6_final.gds $(SPARES_RESULTS)/6_final_filled.gds

metal-trial: metal-spares
	$(MAKE) --no-print-directory chip-metal METAL_BASE=$(SPARES_RESULTS) METAL_EDITS=tests/metal/trial.edits

# Each bad edit file must be rejected with the message that it expects.
metal-bad: metal-spares
	tests/metal/bad_edits.sh $(SPARES_RESULTS)
