PSC_CHECKS ?= $(PSC_BUILD)/checks
PSC_CHECK_THREADS ?= 4

# databases
# PSC_STAGE picks the database of both levels (3_place, 4_cts, 5_route or 6_final), and PSC_TILE_VARIANT the
# tile's flow variant and PSC_CLUSTER_VARIANT the cluster's (fix for the post-route fix, at 6_final only). Each level's work folder can be pointed
# elsewhere, so that a check can run on a build that another tree made.
PSC_STAGE ?= 3_place
PSC_TILE_VARIANT ?= base
PSC_CLUSTER_VARIANT ?= base
PSC_LEVELS ?= psc_tile psc_cluster
PSC_TILE_WORK ?= $(PSC_BUILD)/psc_tile
PSC_CLUSTER_WORK ?= $(PSC_BUILD)/psc_cluster
psc_work = $(if $(filter psc_tile,$(1)),$(PSC_TILE_WORK),$(PSC_CLUSTER_WORK))
psc_level_results = $(call psc_work,$(1))/results/asap7/$(1)/$(if $(filter psc_tile,$(1)),$(PSC_TILE_VARIANT),$(PSC_CLUSTER_VARIANT))
PSC_CLUSTER_MACRO_LIBS = $(PSC_TILE_VIEWS)/psc_tile_slow.lib $(PSC_TILE_MACRO_LIBS)
psc_macro_libs = $(if $(filter psc_tile,$(1)),$(PSC_TILE_MACRO_LIBS),$(PSC_CLUSTER_MACRO_LIBS))
psc_openroad = openroad -no_init -no_splash -exit -threads $(PSC_CHECK_THREADS)

.PHONY: slvt-share physical-check clock-tree tile-ir top-ir flat-netlists flat-timing

# cell mix and floorplan
slvt-share:
	mkdir -p $(PSC_CHECKS)
	cd $(PSC_ROOT) && status=0; $(foreach level,$(PSC_LEVELS), \
		openroad -python -exit flow/checks/slvt_share.py $(level) $(call psc_level_results,$(level))/$(PSC_STAGE).odb \
		> $(PSC_CHECKS)/slvt_$(level)_$(PSC_STAGE).log 2>&1 || status=1; \
		grep -h '^slvt' $(PSC_CHECKS)/slvt_$(level)_$(PSC_STAGE).log \
		|| tail -n 5 $(PSC_CHECKS)/slvt_$(level)_$(PSC_STAGE).log;) \
	exit $$status

physical-check:
	cd $(PSC_ROOT) && status=0; $(foreach level,$(PSC_LEVELS), \
		echo "$(level) $(PSC_STAGE)"; python3 tests/check_floorplan.py $(level) \
		$(call psc_level_results,$(level))/$(PSC_STAGE).odb $(call psc_work,$(level))/plan/floorplan.json $(PSC_STAGE) \
		|| status=1;) \
	exit $$status

# static drop
# the top's check takes the tile's power and drop from the tile's own run, by default at the same stage
PSC_TILE_STAGE ?= $(PSC_STAGE)
PSC_TILE_IR = $(PSC_CHECKS)/ir/$(PSC_TILE_STAGE)
PSC_TOP_IR = $(PSC_CHECKS)/ir/$(PSC_STAGE)

tile-ir:
	mkdir -p $(PSC_TILE_IR)
	set -o pipefail; cd $(PSC_ROOT) && PSC_RESULTS=$(call psc_level_results,psc_tile) PSC_STAGE=$(PSC_TILE_STAGE) \
		PSC_OUT=$(PSC_TILE_IR)/psc_tile PSC_MACRO_LIBS='$(PSC_TILE_MACRO_LIBS)' FLOW_HOME=$(FLOW_HOME) \
		$(psc_openroad) flow/checks/ir_tile.tcl 2>&1 \
		| tee $(PSC_TILE_IR)/psc_tile.log | grep -E '^(ir_|Error)|exceeds'

top-ir: tile-ir
	mkdir -p $(PSC_TOP_IR)
	set -o pipefail; cd $(PSC_ROOT) && PSC_RESULTS=$(call psc_level_results,psc_cluster) PSC_STAGE=$(PSC_STAGE) \
		PSC_OUT=$(PSC_TOP_IR)/psc_cluster PSC_TILE_IR=$(PSC_TILE_IR)/psc_tile.log \
		PSC_SOURCES=signoff/psc_cluster.power.toml PSC_MACRO_LIBS='$(PSC_CLUSTER_MACRO_LIBS)' FLOW_HOME=$(FLOW_HOME) \
		$(psc_openroad) flow/checks/ir_top.tcl 2>&1 \
		| tee $(PSC_TOP_IR)/psc_cluster.log | grep -E '^(ir_|Error)|exceeds'

# flat timing and clock tree across both levels
# each level's netlist and parasitics are written once for the stage, then sta reads them in one session for each
# corner, and for flat-timing for each mode as well. PSC_FLAT_TOP=psc_tile times the tile alone. The tile is read at
# PSC_TILE_STAGE: at the cluster's tree stage the tile's own tree database has a clock pin that drives 23.9 fF, where
# the routed tile has a buffer at the pin (2.52 fF), so the cluster's tree is measured with PSC_TILE_STAGE=6_final
# PSC_TILE_VARIANT=fix (runs/cluster_clock.rst, section The tile in the measurement).
PSC_FLAT = $(PSC_CHECKS)/flat/$(PSC_STAGE)
PSC_FLAT_TOP ?= psc_cluster
PSC_CORNERS ?= slow fast
PSC_MODES ?= func shift
PSC_TOP_CONSTRAINTS ?= constraints
psc_flat_env = PSC_TOP=$(PSC_FLAT_TOP) PSC_STAGE=$(PSC_STAGE) PSC_FLAT=$(PSC_FLAT) PSC_TOP_CONSTRAINTS=$(PSC_TOP_CONSTRAINTS) \
	PSC_MACRO_LIBS='$(PSC_TILE_MACRO_LIBS)' FLOW_HOME=$(FLOW_HOME)

flat-netlists:
	mkdir -p $(PSC_FLAT)
	cd $(PSC_ROOT) && $(foreach level,$(sort psc_tile $(PSC_FLAT_TOP)), \
		PSC_DESIGN=$(level) PSC_STAGE=$(if $(filter psc_tile,$(level)),$(PSC_TILE_STAGE),$(PSC_STAGE)) \
		PSC_RESULTS=$(call psc_level_results,$(level)) \
		PSC_MACRO_LIBS='$(call psc_macro_libs,$(level))' PSC_OUT=$(PSC_FLAT) FLOW_HOME=$(FLOW_HOME) \
		$(psc_openroad) flow/checks/level_netlist.tcl > $(PSC_FLAT)/$(level).log 2>&1 \
		|| { tail -n 3 $(PSC_FLAT)/$(level).log; exit 1; }; grep -h '^level_netlist' $(PSC_FLAT)/$(level).log;)

flat-timing: flat-netlists
	cd $(PSC_ROOT) && status=0; for mode in $(PSC_MODES); do for corner in $(PSC_CORNERS); do \
		log=$(PSC_FLAT)/timing_$${mode}_$$corner.log; \
		PSC_MODE=$$mode PSC_CORNER=$$corner $(psc_flat_env) \
		sta -no_init -no_splash -exit -threads $(PSC_CHECK_THREADS) flow/checks/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -E '^(flat_|Error)|negative' $$log || tail -n 3 $$log; \
	done; done; exit $$status

clock-tree: flat-netlists
	cd $(PSC_ROOT) && status=0; for corner in $(PSC_CORNERS); do \
		log=$(PSC_FLAT)/clock_$$corner.log; \
		PSC_CORNER=$$corner $(psc_flat_env) \
		sta -no_init -no_splash -exit -threads $(PSC_CHECK_THREADS) flow/checks/clock_tree.tcl > $$log 2>&1 || status=1; \
		grep -E '^(clock_|Error)|exceeds|no clock tree' $$log || tail -n 3 $$log; \
	done; exit $$status
