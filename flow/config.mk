# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = mvref
export DESIGN_NICKNAME = mvref

MVREF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MVREF_RTL ?= $(MVREF_ROOT)/rtl

# Entries of files.f are taken relative to the repository root, else to rtl/.
RTL_LIST = $(shell sed -e 's/\#.*//' $(MVREF_RTL)/files.f 2>/dev/null)
RTL_PATH = $(if $(filter /%,$(1)),$(1),$(if $(wildcard $(MVREF_ROOT)/$(1)),$(MVREF_ROOT)/$(1),$(MVREF_RTL)/$(1)))
export VERILOG_FILES = $(foreach file,$(RTL_LIST),$(call RTL_PATH,$(file)))
export SDC_FILE = $(MVREF_ROOT)/constraints/mvref_func.sdc
export SHIFT_SDC_FILE = $(MVREF_ROOT)/constraints/mvref_shift.sdc

# KIT
export ASAP7_USE_VT = RVT LVT SLVT
export SRAM_MASTER = fakeram_256x64
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# The platform resets DONT_USE_CELLS, so the flow passes this list on make's command line.
# DFFHQx4 is the only flop without a scan twin.
MVREF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export NUM_CORES = 8
export TMPDIR = /tmp
