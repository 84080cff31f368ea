# Flow settings

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 4

# Kit views
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LIB_SOURCE = $(PLATFORM_DIR)/lib/NLDM
LIB_DIR = $(BUILD)/lib

# Threshold flavours. Synthesis maps to LVT and RVT only, so SLVT cells enter
# only where timing repair asks for them and their share stays small.
SYNTH_VT = L R
REPAIR_VT = L R SL
CELL_LEFS = $(foreach vt,$(REPAIR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_GROUPS = AO INVBUF OA SIMPLE SEQ

# Cells kept out of mapping and repair. DFFHQx4 and DFFLQx4 have no scan
# twin with the same output, and the scan step swaps every flop.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TIE_LO = TIELOx1_ASAP7_75t_L L
TIE_HI = TIEHIx1_ASAP7_75t_L H
ASSIGN_BUFFER = BUFx2_ASAP7_75t_L A Y
TAP_CELL = TAPCELL_ASAP7_75t_L

# Scan. A synchroniser's first stage stays a plain flop off the chains,
# so that its output feeds the second stage and nothing else.
SCAN_EXCLUDE = *stage1_reg

# Synthesis
CLOCK_PERIOD_PS = 909
# ABC sees neither the flop overheads nor the wires, so it maps against the
# logic budget of a stage (about 700 ps of the 909 ps period) less about
# 100 ps for placed wires.
ABC_DELAY_PS = 600
ABC_LOAD_FF = 3.9
ABC_DRIVER = BUFx2_ASAP7_75t_L

# Gather partition floorplan
GATHER_ASPECT = 1.4
GATHER_UTILIZATION = 0.54
GATHER_PIN_LAYERS = M5 M3
GATHER_HALO_UM = 2.0

# Routing layers, with M7 and above left to the engine
SIGNAL_LAYERS = M2-M6
CLOCK_LAYERS = M4-M6

# Placement
PLACE_DENSITY = 0.65
# The engine's cells fill only a third of the area that the partitions and
# macros leave, and at 0.65 they crowded the hash's decision logic until
# global routing overflowed there.
ENGINE_PLACE_DENSITY = 0.45
SETUP_MARGIN_PS = 0
# Repair aims 20% under the slew limit and splits wires over 60 um, because
# the estimates read long nets faster than their extracted routes (97 pins
# over 320 ps at SS on the partition, signoff-11)
REPAIR_SLEW_MARGIN = 20
REPAIR_MAX_WIRE_UM = 60

# Ports that buffer_ports leaves (scan ports, under case analysis in the
# functional constraints) get this buffer after stitching
PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# Clock tree
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 40
HOLD_MARGIN_PS = 10
# Fanout limit for repair, so that the scan enable gets a tree of a few levels
MAX_FANOUT = 24
# Slew margin (percent) of the repair that builds the scan enable's tree
SHIFT_SLEW_MARGIN = 30
HOLD_BUFFER_PERCENT = 40
CTS_BALANCE_STEP_PS = 12

# Routing
# Lower M2 and M3 capacity in global routing, where the rails and pin
# access crowd the detailed router.
GRT_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
DRT_END_ITERATION = 64
FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
PYTHON_EXE ?= python3
