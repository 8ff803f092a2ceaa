# The work area and the variant are set ahead of the chip's settings, which would otherwise point
# them at the frozen chip's results.
METAL_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
override WORK_HOME = $(METAL_ROOT)/build/vtx_chip_metal
export WORK_HOME
export FLOW_VARIANT = metal

include $(METAL_ROOT)/flow/vtx_chip/config.mk

# The chip's settings find their hooks beside DESIGN_CONFIG, so they are pointed back at them.
CHIP_FLOW := $(PROJECT)/flow/vtx_chip

# SYNTHESIS
# The RTL with both patches, for the equivalence check
export VERILOG_FILES = $(filter-out %/vtx_lane.sv,$(sort $(wildcard $(PROJECT)/build/metal/src/rtl/*.sv)))

# METAL CHANGE
# The start is the late-change chip's final database, or a stand-in folder of the same files.
METAL_BASE ?= $(PROJECT)/build/vtx_chip_eco/results/$(PLATFORM)/vtx_chip/base
METAL_EDITS ?= $(OBJECTS_DIR)/metal.edits
export METAL_START_ODB  = $(METAL_BASE)/6_final.odb
export METAL_START_SDC  = $(METAL_BASE)/6_final.sdc
export METAL_START_SPEF = $(METAL_BASE)/6_final.spef
export METAL_START_LOGS = $(PROJECT)/build/vtx_chip_eco/logs/$(PLATFORM)/vtx_chip/base
export METAL_EDITS
export METAL_ACCESS     = $(OBJECTS_DIR)/spare_access.txt
export METAL_EDIT_ODB   = $(OBJECTS_DIR)/6_metal_edit.odb
export METAL_EDIT_DEF   = $(OBJECTS_DIR)/6_metal_edit.def
export METAL_NETS       = $(OBJECTS_DIR)/6_metal_nets.txt
export METAL_ROUTE_ODB  = $(OBJECTS_DIR)/6_metal_route.odb
export METAL_STITCH     = $(OBJECTS_DIR)/3_3_place_gp.log
