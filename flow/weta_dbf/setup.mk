# design sources, libraries and synthesis

export DESIGN_NAME = weta_dbf
export DESIGN_NICKNAME = weta_dbf
export PLATFORM = asap7

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(BLOCK_DIR)/../..)
KIT_DIR = $(FLOW_HOME)/platforms/asap7
VIEWS_DIR = $(REPO_DIR)/build/weta_dbf/views

# the engine is a hardened block here: its RTL stays out, its views come in
ENGINE_RTL = $(addprefix $(REPO_DIR)/rtl/,dbf_engine.sv dbf_sram_256x32.sv) \
  $(wildcard $(REPO_DIR)/rtl/dbf_eng_*.sv $(REPO_DIR)/rtl/dbf_filter*.sv)
export VERILOG_FILES ?= $(filter-out $(ENGINE_RTL),$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(REPO_DIR)/constraints/weta_dbf.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
TOP_MACROS = fakeram_256x128 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(KIT_DIR)/lef/$(m).lef) $(VIEWS_DIR)/dbf_engine.lef
export ADDITIONAL_LIBS = $(foreach m,$(TOP_MACROS),$(KIT_DIR)/lib/NLDM/$(m).lib) $(VIEWS_DIR)/dbf_engine_slow.lib

# corners: synthesis maps at the slow corner, repair sees both
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(foreach m,$(TOP_MACROS),$(KIT_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(VIEWS_DIR)/dbf_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(VIEWS_DIR)/dbf_engine_fast.lib

# synthesis, flat: with every module kept, module ports kept the constants
# and unread bits that cross them, 49,029 cells against the 48,000 of the
# size check (runs/top_synth_flat.rst). The separator keeps the instance
# paths that the floorplan, placement and scan scripts use. Modules that keep
# their hierarchy by attribute: dbf_reset_stage, so that the engines' reset
# stages stay four flops, and dbf_win_send and dbf_win_queue, whose cells the
# placement gathers by instance path (flow/weta_dbf/port_place.tcl), since
# flat, only their flops keep the path in their names
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
