PSC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
PSC_FLOW = $(PSC_ROOT)/flow
PSC_RTL ?= $(PSC_ROOT)/rtl
PSC_PLAN = $(WORK_HOME)/plan
PSC_KIT = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = psc_tile
export DESIGN_NICKNAME = psc_tile

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PSC_RTL)/*.sv))
export SDC_FILE = $(PSC_ROOT)/constraints/psc_tile_flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# pipeline and FIFO arrays are mapped to flops by the hook, which leaves the ROMs as memories
export SYNTH_CANONICALIZE_TCL = $(PSC_FLOW)/psc_tile/canonicalize.tcl
export SYNTH_MEMORY_MAX_BITS = 16384

# macros
export ADDITIONAL_LEFS = $(PSC_KIT)/lef/fakeram7_256x32.lef $(PSC_KIT)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PSC_KIT)/lib/NLDM/fakeram7_256x32.lib $(PSC_KIT)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
-include $(PSC_PLAN)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(PSC_PLAN)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export IO_CONSTRAINTS = $(PSC_PLAN)/pins.tcl
export POST_FLOORPLAN_TCL = $(PSC_FLOW)/scan_swap.tcl
export PDN_TCL = $(PSC_FLOW)/psc_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# the base revision's tile keeps the chains it was routed with: stitched by band without lockup latches, its
# branch changes met by hold repair (runs/cluster_scan.rst)
export POST_GLOBAL_PLACE_TCL = $(PSC_FLOW)/psc_tile/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_PORT_SIDE = east
export SKIP_REPORT_METRICS = 1

# clock tree
# the SRAM clock pins leave the net before the tree and join the register tree after it
export PRE_CTS_TCL = $(PSC_FLOW)/pre_cts.tcl
# repair waits for the hook, which reads the SDC again once the tree sets the port delays
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PSC_FLOW)/post_cts.tcl
export PSC_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# routing and GDS
# the fakeram macros have no layout in the kit, so the merge leaves them as empty cells
export GDS_ALLOW_EMPTY = fakeram.*

# abstract
export ABSTRACT_SOURCE = 3_place
