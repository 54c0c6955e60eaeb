export DESIGN_NAME ?= desc_queue
export PLATFORM = asap7

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CASE_DIR)/../../..)

ifeq ($(DESIGN_NAME),fifo_top)
export VERILOG_FILES = $(PROJECT_DIR)/rtl/prw_reset_sync.sv $(PROJECT_DIR)/rtl/prw_clock_gate.sv \
  $(PROJECT_DIR)/rtl/prw_sram_64x256.sv $(PROJECT_DIR)/rtl/prw_out_fifo.sv $(CASE_DIR)/fifo_top.sv
else
export VERILOG_FILES = $(CASE_DIR)/$(DESIGN_NAME).sv
endif
export SDC_FILE = $(CASE_DIR)/rtl_read.sdc

# SYNTHESIS
# The same front end and mapping settings as the block's own synthesis.
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORE_UTILIZATION = 30
