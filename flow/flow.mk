PSC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PSC_BUILD ?= $(PSC_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PSC_CORES ?= 6
PSC_RTL ?= $(PSC_ROOT)/rtl
PSC_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list is given on the command line
PSC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

psc_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PSC_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(PSC_BUILD)/$(1) PSC_ROOT=$(PSC_ROOT) PSC_RTL=$(PSC_RTL) PSC_TILE_VIEWS=$(PSC_TILE_VIEWS) NUM_CORES=$(PSC_CORES) 'DONT_USE_CELLS=$(PSC_DONT_USE)'
psc_results = $(PSC_BUILD)/$(1)/results/asap7/$(1)/base
# a plan file is replaced only when its content changes, so the flow redoes no stage for an unchanged floorplan
psc_plan = rm -rf $(PSC_BUILD)/$(1)/plan.new && mkdir -p $(PSC_BUILD)/$(1)/plan.new $(PSC_BUILD)/$(1)/plan && \
	openroad -python -exit $(PSC_ROOT)/flow/$(2) $(call psc_results,$(1))/1_synth.odb $(PSC_BUILD)/$(1)/plan.new && \
	for file in $(PSC_BUILD)/$(1)/plan.new/*; do \
		cmp -s $$file $(PSC_BUILD)/$(1)/plan/$$(basename $$file) || cp $$file $(PSC_BUILD)/$(1)/plan/; \
	done
psc_report = cd $(PSC_ROOT) && PSC_DESIGN=$(1) PSC_STAGE=3_place PSC_RESULTS=$(call psc_results,$(1)) \
	PSC_MACRO_LIBS='$(2)' FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(PSC_CORES) \
	flow/report_timing.tcl > $(PSC_BUILD)/$(1)/place_timing.txt

PSC_TILE_MACRO_LIBS = $(PSC_KIT_LIB)/fakeram7_256x32.lib $(PSC_KIT_LIB)/fakeram_256x64.lib
PSC_TILE_VIEWS = $(PSC_BUILD)/psc_tile/views

.PHONY: tile-synth tile-plan tile-floorplan tile-place tile-report tile-abstract tile-check
.PHONY: tile-cts tile-route tile-final tile-views
.PHONY: cluster-synth cluster-plan cluster-floorplan cluster-bumps cluster-place cluster-report cluster-check
.PHONY: cluster-cts cluster-route cluster-final

# tile
tile-synth:
	$(call psc_orfs,psc_tile) synth

tile-plan: tile-synth
	$(call psc_plan,psc_tile,floorplan_tile.py)

tile-floorplan: tile-plan
	$(call psc_orfs,psc_tile) floorplan

tile-place: tile-floorplan
	$(call psc_orfs,psc_tile) place
	$(call psc_report,psc_tile,$(PSC_TILE_MACRO_LIBS))

tile-report:
	$(call psc_report,psc_tile,$(PSC_TILE_MACRO_LIBS))

# clock tree with the hooks, then global and detailed routing, fill and the merged GDS
tile-cts: tile-place
	$(call psc_orfs,psc_tile) cts

tile-route: tile-cts
	$(call psc_orfs,psc_tile) route

tile-final: tile-route
	$(call psc_orfs,psc_tile) finish

# ECO on the routed database: buffers for unbuffered output ports and one size up for drivers of pins near the slew
# limit (sign-off's 320 ps), routed incrementally, then the flow's final report and GDS as the variant eco; a start
# that stops on DRT-1231 leaves the net in 6_0_reroute.txt, and the next start routes that net afresh
PSC_ECO_SLEW_PS ?= 300
PSC_ECO_PORT_BUFFER ?= BUFx2_ASAP7_75t_R
psc_eco_results = $(PSC_BUILD)/$(1)/results/asap7/$(1)/eco
psc_eco = mkdir -p $(call psc_eco_results,$(1)) && for kind in odb sdc spef; do \
		cmp -s $(call psc_results,$(1))/6_final.$$kind $(call psc_eco_results,$(1))/6_0_source.$$kind || \
		cp $(call psc_results,$(1))/6_final.$$kind $(call psc_eco_results,$(1))/6_0_source.$$kind; \
	done && \
	rm -f $(call psc_eco_results,$(1))/6_0_reroute.txt && \
	for start in 1 2 3 4; do \
		$(call psc_orfs,$(1)) FLOW_VARIANT=eco PSC_ECO_SLEW_PS=$(PSC_ECO_SLEW_PS) PSC_ECO_PORT_BUFFER=$(PSC_ECO_PORT_BUFFER) \
			RUN_LOG_NAME_STEM=6_0_eco_$$start RUN_SCRIPT=$(PSC_ROOT)/flow/eco.tcl run && break; \
		test $$start -lt 4 && test $$(cat $(call psc_eco_results,$(1))/6_0_reroute.txt 2>/dev/null | wc -l) -ge $$start || exit 1; \
	done && \
	$(call psc_orfs,$(1)) FLOW_VARIANT=eco do-6_report do-gds

.PHONY: tile-eco
tile-eco:
	$(call psc_eco,psc_tile)

# the views come from the placed database in CI (tile-abstract) and from the final one, with its extracted
# parasitics, for the full build (tile-views, PSC_VIEW_VARIANT=eco for the ECO stage's database); each corner is
# written in a session of its own
PSC_VIEW_STAGE ?= 3_place
PSC_VIEW_VARIANT ?= base
PSC_VIEW_RESULTS ?= $(PSC_BUILD)/psc_tile/results/asap7/psc_tile/$(PSC_VIEW_VARIANT)
tile-views:
	$(MAKE) -f $(PSC_ROOT)/Makefile tile-abstract PSC_VIEW_STAGE=6_final

# arguments: design, results folder, stage, output folder, macro libraries (CORNER stands for the corner), log stem
psc_abstract = cd $(PSC_ROOT) && for corner in slow fast typical; do \
		PSC_ABSTRACT=1 PSC_DESIGN=$(1) PSC_STAGE=$(3) PSC_CORNER=$$corner PSC_RESULTS=$(2) \
		PSC_MACRO_LIBS="$(subst CORNER,$$corner,$(5))" PSC_OUT=$(4) \
		FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(PSC_CORES) flow/write_abstract.tcl \
		> $(6)_$$corner.log || exit 1; \
	done

tile-abstract:
	$(call psc_abstract,psc_tile,$(PSC_VIEW_RESULTS),$(PSC_VIEW_STAGE),$(PSC_TILE_VIEWS),$(PSC_TILE_MACRO_LIBS),$(PSC_BUILD)/psc_tile/views)

tile-check:
	python3 $(PSC_ROOT)/tests/check_floorplan.py psc_tile $(call psc_results,psc_tile)/3_place.odb \
		$(PSC_BUILD)/psc_tile/plan/floorplan.json

# cluster
cluster-synth:
	$(call psc_orfs,psc_cluster) synth

cluster-plan: cluster-synth
	$(call psc_plan,psc_cluster,floorplan_cluster.py)

cluster-floorplan: cluster-plan
	$(call psc_orfs,psc_cluster) floorplan

# sign-off's supply sources, from the cluster's grid; the file is committed, so a change shows in the diff
cluster-bumps: cluster-floorplan
	openroad -python -exit flow/bumps.py $(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/base/2_floorplan.odb \
		signoff/psc_cluster.power.toml

cluster-place: cluster-floorplan
	$(call psc_orfs,psc_cluster) place
	$(call psc_report,psc_cluster,$(PSC_TILE_VIEWS)/psc_tile_slow.lib)

# the tree balances the tiles by the insertion delay in their views, so the routed tile's views must be in place
cluster-cts: cluster-place
	$(call psc_orfs,psc_cluster) cts

cluster-route: cluster-cts
	$(call psc_orfs,psc_cluster) route

cluster-final: cluster-route
	$(call psc_orfs,psc_cluster) finish

cluster-report:
	$(call psc_report,psc_cluster,$(PSC_TILE_VIEWS)/psc_tile_slow.lib)

cluster-check:
	python3 $(PSC_ROOT)/tests/check_floorplan.py psc_cluster $(call psc_results,psc_cluster)/3_place.odb \
		$(PSC_BUILD)/psc_cluster/plan/floorplan.json

# hold repair on a copy of the tree database (variant hold), which the routed flow does not read
cluster-hold-trial:
	mkdir -p $(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/hold
	for kind in odb sdc; do cp $(call psc_results,psc_cluster)/4_cts.$$kind \
		$(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/hold/4_cts.$$kind; done
	$(call psc_orfs,psc_cluster) FLOW_VARIANT=hold RUN_LOG_NAME_STEM=4_hold \
		RUN_SCRIPT=$(PSC_ROOT)/flow/psc_cluster/hold_trial.tcl run
