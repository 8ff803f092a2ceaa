# LATE CHANGE ECO
# The ECO works on copies: the patched sources in build/eco/src, and its own flow work area, which
# starts from the frozen chip's final database and never writes into the frozen results.

ECO_SOURCES := build/eco/src
ECO_FLOW    := flow/vtx_chip_eco
ECO_STAMPS  := build/vtx_chip_eco/stamps
ECO_RESULTS := build/vtx_chip_eco/results/ihp-sg13g2/vtx_chip/base
ECO_SCRIPTS := $(addprefix $(ECO_FLOW)/,config.mk eco.tcl eco_procs.tcl netlist_patch.py) \
               $(addprefix flow/vtx_chip/,route_common.tcl route_extract.tcl fastroute.tcl)

.PHONY: eco-src eco-synth chip-eco
eco-src:
	$(ECO_FLOW)/sources.sh $(ECO_SOURCES)

eco-synth: eco-src
	$(STAGE) vtx_chip_eco synth "do-yosys-canonicalize do-yosys do-1_synth" \
	  $$(ls $(ECO_SOURCES)/rtl/*.sv) $(ECO_FLOW)/config.mk $(CHIP_SETUP) $(LANE_VIEWS)

# The frozen chip is built, or kept, first, since the ECO edits its final database.
chip-eco: eco-synth chip-finish
	$(STAGE) vtx_chip_eco eco "run RUN_SCRIPT=$(CURDIR)/$(ECO_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_eco" \
	  $(ECO_STAMPS)/synth $(CHIP_RESULTS)/6_final.odb $(CHIP_RESULTS)/6_final.sdc $(CHIP_RESULTS)/1_2_yosys.v \
	  build/vtx_chip/logs/ihp-sg13g2/vtx_chip/base/3_3_place_gp.log $(ECO_SCRIPTS)
	$(STAGE) vtx_chip_eco finish "do-6_report do-gds" $(ECO_STAMPS)/eco
	for corner in slow fast; do
	  for mode in func shift; do
	    $(STAGE) vtx_chip_eco report_$${corner}_$$mode "run RUN_SCRIPT=$(CURDIR)/$(CHIP_REPORT) CORNERS=$$corner REPORT_MODE=$$mode" \
	      $(ECO_STAMPS)/finish $(CHIP_REPORT)
	  done
	done
	flow/fill.sh $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final_filled.gds
