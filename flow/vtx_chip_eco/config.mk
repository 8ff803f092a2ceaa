# The work area is set ahead of the chip's settings, which would otherwise point it at the frozen
# chip's results.
ECO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
override WORK_HOME = $(ECO_ROOT)/build/vtx_chip_eco
export WORK_HOME

include $(ECO_ROOT)/flow/vtx_chip/config.mk

# The chip's settings find their hooks beside DESIGN_CONFIG, so they are pointed back at them.
CHIP_FLOW := $(PROJECT)/flow/vtx_chip

# SYNTHESIS
export VERILOG_FILES = $(filter-out %/vtx_lane.sv,$(sort $(wildcard $(PROJECT)/build/eco/src/rtl/*.sv)))

# ECO
FROZEN_WORK := $(PROJECT)/build/vtx_chip
export ECO_START_ODB    = $(FROZEN_WORK)/results/$(PLATFORM)/vtx_chip/base/6_final.odb
export ECO_START_SDC    = $(FROZEN_WORK)/results/$(PLATFORM)/vtx_chip/base/6_final.sdc
export ECO_START_LOGS   = $(FROZEN_WORK)/logs/$(PLATFORM)/vtx_chip/base
export ECO_FROZEN_SYNTH = $(FROZEN_WORK)/results/$(PLATFORM)/vtx_chip/base/1_2_yosys.v
export ECO_SYNTH        = $(RESULTS_DIR)/1_2_yosys.v
export ECO_PATCH        = $(OBJECTS_DIR)/eco_patch.tcl
