# scan shift of every chain, from a level's placed or final database
PSC_STAGE ?= 3_place
PSC_TILE_STAGE ?= $(PSC_STAGE)
PSC_CLUSTER_STAGE ?= $(PSC_STAGE)
PSC_SCAN ?= $(PSC_BUILD)/checks/scan_$(PSC_STAGE)
# a lockup latch or flop whose clock is cut, to see the shift fail
PSC_TILE_SCAN_BREAK ?=
PSC_CLUSTER_SCAN_BREAK ?=
PSC_SCAN_THREADS ?= 2
PSC_SCAN_TIMEOUT ?= 10800
PSC_TILE_RESULTS ?= $(call psc_level_results,psc_tile)
PSC_CLUSTER_RESULTS ?= $(call psc_level_results,psc_cluster)

PSC_SCAN_MODELS = $(PSC_SCAN)/cells.v $(PSC_ROOT)/tb/cells/ICGx1_ASAP7_75t_R.sv \
	$(PSC_ROOT)/tb/cells/fakeram_256x64.sv $(PSC_ROOT)/tb/cells/fakeram7_256x32.sv
PSC_SCAN_LIBS = $(foreach flavour,L R SL,$(foreach group,AO_$(flavour)VT_SS_nldm_211120.lib.gz \
	INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz OA_$(flavour)VT_SS_nldm_211120.lib.gz \
	SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz SEQ_$(flavour)VT_SS_nldm_220123.lib,$(PSC_KIT_LIB)/asap7sc7p5t_$(group)))

# cell models
PSC_SCAN_READ = $(foreach lib,$(PSC_SCAN_LIBS),read_liberty -ignore_miss_func $(lib);)
# read_liberty leaves out the clock gates, whose function is a statetable, so ICGx1 comes from its own model
$(PSC_SCAN)/cells.v:
	mkdir -p $(PSC_SCAN)
	yosys -q -l $(PSC_SCAN)/cells.log -p '$(PSC_SCAN_READ) write_verilog -noattr $@'

# netlist of one level: $(1) design, $(2) results folder, $(3) stage, $(4) cell to break
psc_scan_netlist = test -f $(2)/$(3).odb || { echo "scan-shift: no database $(2)/$(3).odb"; exit 1; }; \
	mkdir -p $(PSC_SCAN)/$(1) && PSC_DB=$(2)/$(3).odb PSC_NETLIST=$(PSC_SCAN)/$(1)/$(1).v PSC_SCAN_BREAK='$(4)' \
	openroad -no_init -no_splash -exit -threads $(PSC_SCAN_THREADS) $(PSC_ROOT)/tests/scan/scan_netlist.tcl \
	> $(PSC_SCAN)/$(1)/netlist.log 2>&1 && grep -q '^scan_netlist' $(PSC_SCAN)/$(1)/netlist.log \
	|| { tail -n 5 $(PSC_SCAN)/$(1)/netlist.log; exit 1; }

# chains and bench of one level: $(1) design, $(2) further arguments of the tracer, $(3) further netlists
# Icarus keeps the flops unknown until the chain has filled them, so an unknown scan output fails the check.
# Verilator built the tile in three minutes but had not built the cluster after thirty.
psc_scan_level = cd $(PSC_SCAN)/$(1) && python3 $(PSC_ROOT)/tests/scan/scan_chains.py --netlist $(1).v --top $(1) \
	--config $(PSC_ROOT)/flow/$(1)/config.mk --design $(PSC_ROOT)/designs/$(1).json --models $(PSC_SCAN_MODELS) \
	--out . $(2) > chains.txt 2>&1 || { tail -n 5 chains.txt; exit 1; }; head -n 1 chains.txt; \
	iverilog -g2012 -s scan_shift_tb -I. -o shift.vvp $(PSC_SCAN_MODELS) $(3) $(1).v scan_dut.sv \
	$(PSC_ROOT)/tests/scan/scan_shift_tb.sv > build.log 2>&1 || { grep -v warning build.log | head -n 10; exit 1; }; \
	timeout $(PSC_SCAN_TIMEOUT) vvp -n shift.vvp > shift.log 2>&1; \
	grep '^SCAN' shift.log | tail -n 6; \
	grep -q '^SCAN PASS' shift.log && ! grep -q '^SCAN FAIL' shift.log \
	|| { echo "scan-shift $(1): FAIL, see $(PSC_SCAN)/$(1)/shift.log"; exit 1; }

.PHONY: scan-shift scan-shift-tile scan-shift-cluster

scan-shift: scan-shift-tile scan-shift-cluster

scan-shift-tile: $(PSC_SCAN)/cells.v
	$(call psc_scan_netlist,psc_tile,$(PSC_TILE_RESULTS),$(PSC_TILE_STAGE),$(PSC_TILE_SCAN_BREAK))
	$(call psc_scan_level,psc_tile)

# the cluster reads the tile's netlist for each of its eight copies, so the tile chains joined to the cluster's
# ports are shifted end to end
scan-shift-cluster: scan-shift-tile
	$(call psc_scan_netlist,psc_cluster,$(PSC_CLUSTER_RESULTS),$(PSC_CLUSTER_STAGE),$(PSC_CLUSTER_SCAN_BREAK))
	$(call psc_scan_level,psc_cluster,--macro psc_tile=$(PSC_SCAN)/psc_tile/psc_tile_chains.json,$(PSC_SCAN)/psc_tile/psc_tile_block.v)

# hop lengths of the top's chains, and a lockup latch at every change of clock branch
.PHONY: scan-hops
PSC_SCAN_LONGEST ?= 10

scan-hops:
	mkdir -p $(PSC_SCAN)
	openroad -python -exit $(PSC_ROOT)/flow/checks/scan_hops.py $(PSC_CLUSTER_RESULTS)/$(PSC_CLUSTER_STAGE).odb $(PSC_SCAN_LONGEST) \
		> $(PSC_SCAN)/hops.log 2>&1; grep -v '^\[WARNING ORD-0039\]' $(PSC_SCAN)/hops.log | grep '^scan_hops\|^hop\|^chain'; \
		grep -q '^scan_hops PASS' $(PSC_SCAN)/hops.log
