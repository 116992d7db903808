# design sources, libraries and synthesis

export DESIGN_NAME = dbf_engine
export DESIGN_NICKNAME = dbf_engine
export PLATFORM = asap7

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(BLOCK_DIR)/../..)
KIT_DIR = $(FLOW_HOME)/platforms/asap7

export VERILOG_FILES ?= $(addprefix $(REPO_DIR)/rtl/, \
  dbf_pkg.sv dbf_clock_gate.sv dbf_sram_256x128.sv dbf_sram_256x32.sv) \
  $(sort $(wildcard $(REPO_DIR)/rtl/dbf_filter*.sv $(REPO_DIR)/rtl/dbf_eng_*.sv)) \
  $(REPO_DIR)/rtl/dbf_engine.sv
export SDC_FILE ?= $(REPO_DIR)/constraints/dbf_engine.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
ENGINE_MACROS = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(ENGINE_MACROS),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(ENGINE_MACROS),$(KIT_DIR)/lib/NLDM/$(m).lib)

# corners: synthesis maps at the slow corner, repair sees both
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
