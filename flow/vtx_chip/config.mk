export DESIGN_NAME     = vtx_chip
export DESIGN_NICKNAME = vtx_chip
export PLATFORM        = ihp-sg13g2

CHIP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT   := $(abspath $(CHIP_FLOW)/../..)

export WORK_HOME = $(PROJECT)/build/vtx_chip
export NUM_CORES = 4
export OR_SEED   = 1

# MACROS
SRAM         = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS   = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_LIBS    = $(WORK_HOME)/views
LANE_RESULTS ?= $(PROJECT)/build/vtx_lane/results/$(PLATFORM)/vtx_lane/base

export ADDITIONAL_LEFS      += $(SRAM_VIEWS)/lef/$(SRAM).lef $(LANE_RESULTS)/vtx_lane.lef
export ADDITIONAL_GDS       += $(SRAM_VIEWS)/gds/$(SRAM).gds $(LANE_RESULTS)/6_final.gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib $(LANE_RESULTS)/vtx_lane_slow.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib $(LANE_RESULTS)/vtx_lane_fast.lib
export ADDITIONAL_TYP_LIBS  += $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib $(LANE_RESULTS)/vtx_lane_typ.lib
# Synthesis keeps the lane and the SRAM as black boxes because their Liberty views are listed here.
export ADDITIONAL_LIBS      = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib $(LANE_RESULTS)/vtx_lane_typ.lib

# The kit's SRAM Liberty gives the A_DOUT capacitance limit in farads (6.4e-14) under a picofarad
# unit, which stops the resizer, so the flow reads copies with 0.064 pF, the end of its load table.
$(SRAM_LIBS)/%.lib: $(SRAM_VIEWS)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# The slow and fast copies are made with the typical one, which every stage already needs.
$(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib: $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib \
                                        $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib

# TIMING
export CORNERS = slow fast
export CHIP_FUNC_SDC = $(PROJECT)/constraints/vtx_chip_func.sdc
export CHIP_SDC = $(PROJECT)/constraints/vtx_chip_flow.sdc
export CHIP_SHIFT_SDC = $(PROJECT)/constraints/vtx_chip_shift.sdc
export SDC_FILE = $(CHIP_SDC)

# SYNTHESIS
# The lane enters as its Liberty view only: a blackboxed copy of its RTL would keep a parameter
# that the view lacks.
export VERILOG_FILES      = $(filter-out %/vtx_lane.sv,$(sort $(wildcard $(PROJECT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
# Without this, ABC takes input pads for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
export DIE_AREA      = 0 0 3200 3200
export CORE_AREA     = 360 360 2840 2840
export PRE_FLOORPLAN_TCL = $(CHIP_FLOW)/scan_taps.tcl
export FOOTPRINT_TCL = $(CHIP_FLOW)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(CHIP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW)/floorplan.tcl
# The macros are placed by script, and this is the keep-out with which it cuts the rows.
export MACRO_PLACE_HALO = 4 4
export PDN_TCL       = $(CHIP_FLOW)/pdn.tcl
export MAKE_TRACKS   = $(CHIP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(CHIP_FLOW)/fastroute.tcl
# The pads are the ports' buffers.
export DONT_BUFFER_PORTS = 1

# PLACEMENT
export PLACE_DENSITY = 0.45
# Repair buffers that land over an SRAM column may be a whole SRAM height from the nearest row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 500}
# The pads are placed with the ring, so the flow skips the placement ahead of pin placement, and
# chains are stitched after the main global placement instead.
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW)/global_place.tcl
# Repair would meet the fanout limit on nets of a few hundred loads with ladders of buffers up to
# 11 deep, so those nets get balanced trees first.
export PRE_RESIZE_TCL = $(CHIP_FLOW)/fanout_trees.tcl
export POST_RESIZE_TCL = $(CHIP_FLOW)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(CHIP_FLOW)/supplies.tcl
export SCAN_MAX_LENGTH = 400

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Stages 300 um apart reached the far registers 0.45 ns sooner than 100 um apart.
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(CHIP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHIP_FLOW)/cts.tcl
# Sign-off found 0.06 ns less hold at the SRAM data pins than the flow had left (chip_r5).
export HOLD_SLACK_MARGIN = 0.1
# Repair keeps a fifth of each slew and capacitance limit in hand for the extracted wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/route_antenna.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Rows of fill_1 and fill_2 hold about 21.5% Activ, under the 25% that every 800 um window needs,
# and no fill may cover a cell; a fill_8 holds 28.8%.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
