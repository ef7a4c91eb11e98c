# Duffel-MLAG flow settings

export DESIGN_NAME = duffel_mlag
export DESIGN_NICKNAME = duffel_mlag
export PLATFORM = asap7

# Run on 8 threads with a fixed seed
export NUM_CORES = 8
export OR_SEED = 7

# Sources
DESIGN_JSON ?= design.json
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE = flow/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^create_clock .*-period ([0-9.]+).*/\1/p' constraints/func.sdc)
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# Synthesis maps at the slow corner. Later stages load both corners, and the macros have
# only their typical view, which stands in each list.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export ADDER_MAP_FILE =
# No FSM extraction: in run r5 synthesis re-encoded the sequencer's kind and phase registers
# one-hot, and sign-off's rtl check then found no partner for them, nor for the 625 registers
# that they steer (u_sequencer.*), and 172 of those with a partner differing. With the RTL's own
# encoding every register keeps its partner.
export SYNTH_ARGS = -noabc -nofsm

# Keep every flop scan-replaceable and every clock gate
# The platform assigns its list after this file is read, hence the override. DFFHQx4 and
# DFFLQx4 have no scan twin, and DFFASRHQNx1 would bring an asynchronous reset. SDFH and ICG
# stay usable, so that the resizer can size scan flops and clock gates. The gates are ICG cells
# instantiated in mlag_clock_gate, which synthesis keeps as they are.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# Outline
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT_RATIO = 1.25
export OUTLINE_CORE = 224.640 280.800
export OUTLINE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl

# Macros and strips
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_CHANNEL = 10
export STRIP_HEIGHT = 10
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_STACK_GAP = 0.96

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl

# Taps and power grid
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60

# Repair slews to 30% inside the limit
# The estimates before routing read low on long wires: in run r5 global route saw no pin over
# 320 ps, and the extracted design had 59 (up to 431 ps, on the 270 um pass-through from the north
# strip to the south one), with 1,527 pins over 224 ps.
export SLEW_MARGIN = 30
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/connect_supplies.tcl


# Settings of the later stages, kept apart so that changing them reruns only those stages
include flow/cts.mk flow/route.mk
