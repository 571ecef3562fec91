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
# All three thresholds, so that repair can take the fast ones on critical paths; the first named
# gives the flops. The own check vt-share holds SLVT cells to the specification's share of the cell count.
export ASAP7_USE_VT = RVT LVT SLVT
export SRAM_MASTER = fakeram_256x64
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# The platform resets DONT_USE_CELLS, so the flow passes this list on make's command line.
# DFFHQx4 is the only flop without a scan twin.
MVREF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CORNERS
# Synthesis maps at the slow corner (the platform's default corner is the fast one), and repair
# from the tree on works at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Every setting here that differs from the flow's default, with its reason. The flow's synthesis
# script maps the netlist to cells with ABC in every case (its own abc call with the speed script,
# 530 s of the synthesis of r15); these settings change what reaches that call.
# The RTL is SystemVerilog: slang reads the whole language, Yosys's own front end a subset.
export SYNTH_HDL_FRONTEND = slang
# Cells keep their module's name, so that cell counts and areas can be given by unit
# (flow/cells_by_module.tcl); small modules are kept too. The sign-off tool's notes (closing, asap7) give an array of
# multiply-accumulates as 300 ps faster kept hierarchical than flattened.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# -noabc drops only the generic ABC pass inside Yosys's synth command (the coarse pre-mapping to
# simple gates), not the mapping to cells. With it and the empty adder map, ABC sees the adders and
# comparators as plain logic and maps them for delay; the stock map's full and half adders
# (FAx1, HAxp5) are slow cells, and the same notes give a multiplier array 160 ps short at 800 ps
# with them.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# The flow's default: ABC's speed script, not the area one.
export ABC_AREA = 0
# Threads of each OpenROAD and Yosys run, pinned so that runs repeat; two runs fit the 15 cores.
export NUM_CORES = 8
export TMPDIR = /tmp
