PSC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
PSC_FLOW = $(PSC_ROOT)/flow
PSC_RTL ?= $(PSC_ROOT)/rtl
PSC_PLAN = $(WORK_HOME)/plan
PSC_TILE_VIEWS ?= $(WORK_HOME)/../psc_tile/views

export PLATFORM = asap7
export DESIGN_NAME = psc_cluster
export DESIGN_NICKNAME = psc_cluster

# synthesis
export SYNTH_HDL_FRONTEND = slang
# the tile comes from its own views, so its top module is left out. slang would otherwise hand the black box the
# tile's local parameters, which Yosys rejects. the tile instances must not override a parameter either.
export VERILOG_FILES = $(filter-out %/psc_tile.sv,$(sort $(wildcard $(PSC_RTL)/*.sv)))
export SDC_FILE = $(PSC_ROOT)/constraints/psc_cluster_flow.sdc
export CORNER = WC
# with SLVT allowed, ABC made 36% of the top cells SLVT, over the 35% cap, so the top uses LVT and RVT only
export ASAP7_USE_VT = LVT RVT
# the clock trim makes a few pads in front of the tiles' clock pins SLVT (flow/psc_cluster/clock_trim.tcl), so the
# trim and the ECO stages built on its database read the SLVT cells too; every stage before it keeps LVT and RVT
ifneq ($(filter trim eco eco_fix eco_swap eco_clear,$(FLOW_VARIANT)),)
export ASAP7_USE_VT = LVT RVT SLVT
endif
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# modules above 10,000 gate equivalents keep their boundaries (register file, the two exponentials, level sums,
# payoff) and the smaller ones are flattened into them. flat synthesis saves another 4% of cells but was 415 ps
# slower after placement, and keeping every module costs 20% more cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 10000
# register arrays are mapped to flops by the hook, which leaves the exponent tables as ROMs
export SYNTH_CANONICALIZE_TCL = $(PSC_FLOW)/psc_cluster/canonicalize.tcl
export SYNTH_MEMORY_MAX_BITS = 16384

# tiles
# psc_tile is a hardened block read from its own views. slang still elaborates the SRAM wrappers, so the SRAM
# views are read as well.
export ADDITIONAL_LEFS = $(PSC_TILE_VIEWS)/psc_tile.lef
export ADDITIONAL_LIBS = $(PSC_TILE_VIEWS)/psc_tile_slow.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PSC_TILE_VIEWS)/psc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PSC_TILE_VIEWS)/psc_tile_fast.lib

# floorplan
-include $(PSC_PLAN)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(PSC_PLAN)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export IO_CONSTRAINTS = $(PSC_PLAN)/pins.tcl
export POST_FLOORPLAN_TCL = $(PSC_FLOW)/scan_swap.tcl
export PDN_TCL = $(PSC_FLOW)/psc_cluster/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 1

# placement
# at 0.75 the register file's bins reached 85 to 99% after the tree, and detailed routing left 19,820 violations
# after its first pass and took 50 minutes a pass (cluster_route_1). An earlier placement at 0.60 was 180 ps slower
# than at 0.75, when the level sums set the worst paths.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# the result registers, the far links' stages and the spares go where the floorplan script names, then the chains
# are stitched
export POST_GLOBAL_PLACE_TCL = $(PSC_FLOW)/psc_cluster/post_global_place.tcl
# the lanes over the west column go in ahead of global placement (flow/floorplan_cluster.py)
export PRE_GLOBAL_PLACE_TCL = $(PSC_FLOW)/psc_cluster/pre_global_place.tcl
export PSC_PLAN
export PSC_FLOW
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32
export SCAN_ASYNC_PORTS = rst_n
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
# repair puts some wire buffers over the tiles, where the nearest free row can be more than the default 27 um away
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 120}
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(PSC_FLOW)/psc_cluster/pre_cts.tcl
# with the tiles' insertion delay taken into account, the latency balancer padded the control clock gate and the
# other gated branches with chains of up to 30 delay buffers (over 1 ns). The tiles are therefore balanced as plain
# sinks, and their registers come later than the top's by the tile's own insertion.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
# repair waits for the hook, which reads the SDC again once the tree sets the port delays
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PSC_FLOW)/post_cts.tcl
# the tree is then balanced across its clock gates and to the tiles' registers by moving the gates' and tiles' clock
# pins to earlier tree nets (flow/psc_cluster/clock_balance.tcl), with the tile's insertion read from its view
export PSC_CLOCK_BALANCE = $(PSC_FLOW)/psc_cluster/clock_balance.tcl
export PSC_TILE_SLOW_LIB = $(PSC_TILE_VIEWS)/psc_tile_slow.lib
# the tiles hang on a trunk of their own from the clock port up and down the spine (flow/psc_cluster/clock_trunk.tcl),
# so that the tree builder clocks the top's registers alone and no tile waits on the top's tree. On the placed
# database of the rebuild, with the routed tile measured in place, the own clock-tree check at the tree gave crossing
# terms of 85.9 to 94.6 ps at SS and 65.3 to 80.7 ps at FF with the trunk (87.6 to 99.4 and 70.1 to 81.5 ps with the
# chain estimate below), against 93.2 to 109.7 ps and 79.8 to 96.2 ps with the tiles on the tree
# (runs/cluster_clock.rst, section Trunk to the tiles).
export PSC_CLOCK_TRUNK ?= 1
# a clock gate's chain counts from the arrival at the point where it leaves its tree net, and a chain buffer at 38 ps,
# the kit's SS figure for BUFx12f at 20 to 30 fF; counted from the net's driver at 25 ps, 27 gates came 76 to 92 ps
# later than estimated and the top's registers spread over 89.3 ps, against 1 gate and 47.8 ps so (trial
# cluster_cts_trunk_pa, runs/cluster_clock.rst)
export PSC_CLOCK_POINT_ARRIVAL ?= 1
export PSC_CLOCK_BUFFER_PS ?= 38
export PSC_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
# the tree step repairs setup only. hold follows in a session with the fast corner alone (flow/psc_cluster/hold.tcl,
# make cluster-cts), and slew, load and setup once more just before the global route (PRE_GLOBAL_ROUTE_TCL), in
# place of the flow's incremental repair, which would repair hold with both corners loaded. POST_GLOBAL_ROUTE_TCL
# reports the figures on global-route parasitics.
export PSC_TREE_REPAIR = setup
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PSC_FLOW)/psc_cluster/post_global_route.tcl
export TNS_END_PERCENT = 100

# routing and GDS
# layer adjustments are set just before global routing, so that the placer keeps the stock ones
export PRE_GLOBAL_ROUTE_TCL = $(PSC_FLOW)/psc_cluster/pre_global_route.tcl
# FastRoute had not converged after 30 rounds of rip-up and began the rounds again (cluster_grt_4). CUGR routes the
# tree database in 16 s and leaves 415 units of overflow at the top slot's north-east corner, which are handed to the
# detailed router.
export GLOBAL_ROUTE_ARGS = -use_cugr -allow_congestion -verbose
# the detailed router stops after 30 iterations, so that a run which does not converge still ends with a database
export DETAILED_ROUTE_END_ITERATION = 30
# and writes its located violations after every pass, so that a pass that stalls shows where
export DETAILED_ROUTE_ARGS = -droute_end_iter 30 -verbose 1 -drc_report_iter_step 1
# the tile's layout is merged from the final GDS of its post-route fix, whose fakeram macros stay empty cells
PSC_TILE_GDS ?= $(WORK_HOME)/../psc_tile/results/asap7/psc_tile/fix/6_final.gds
export ADDITIONAL_GDS = $(PSC_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
# the platform gives M8 and M9 no resistance, which stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(PSC_FLOW)/psc_cluster/final_rc.tcl
