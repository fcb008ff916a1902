export DESIGN_NAME = zinnia_vrf
export DESIGN_NICKNAME = zinnia_vrf
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/build/rtl/*.sv))
export SDC_FILE = $(CONSTRAINTS_DIR)/zinnia_vrf_flow.sdc

# libraries
# LVT comes first, so it gives the flops and clock buffers. SLVT is for critical paths.
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
# the RVT buffer library is read only as the model of the port drivers. Its cells are never used.
export PORT_DRIVER_LIB_WC = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export PORT_DRIVER_LIB_BC = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_DRIVER_LIB_WC)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_DRIVER_LIB_BC)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
