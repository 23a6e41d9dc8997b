# late change: constraints of the re-plan and the ECO on the routed cluster (variant eco)
PSC_ECO_PATCHES = $(sort $(wildcard $(PSC_ROOT)/eco/*.sdc.patch))
PSC_ECO_RESULTS = $(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/$(PSC_CLUSTER_ECO_VARIANT)
PSC_ECO_SOURCE ?= $(PSC_CLUSTER_BASE_RESULTS)/6_final
PSC_ECO_PORTS ?= ^res_
PSC_ECO_PIN_START_UM ?= 1.0
PSC_ECO_PIN_SPAN_UM ?= 100
PSC_ECO_PIN_PITCH_TRACKS ?= 10
PSC_ECO_PIN_STRAP_CLEARANCE_UM ?= 0.3
PSC_ECO_BLOCK_CLEARANCE_UM ?= 0.3
PSC_ECO_DETOUR_UM ?= 40
# share of the gap's horizontal tracks under the facing macro given to result nets (its nominal tracks, supply
# straps and the block clearance not counted off). At 0.5 (69 of the 131 nets) the gap held almost none of the
# route's violations after its third pass (cluster_eco_24). At 0.7 (96 nets) 88 of the 91 violations left after
# the third pass were between result nets in the gap within 20 um of the inner corner (cluster_eco_25): the gap's
# 2.16 um hold about 100 tracks on M2, M4 and M6 once the M6 straps and the clearance are taken off.
PSC_ECO_GAP_SHARE ?= 0.5
PSC_ECO_WIRE_UM ?= 100
PSC_ECO_BUFFER ?= BUFx4f_ASAP7_75t_R
# the last pass of the ECO's detailed route (-droute_end_iter, which counts from pass 0: with 1 the router ran passes
# 0 and 1 on the tile). The router's guides-tiles pass, which it starts once fewer than about a hundred violations
# are left, grew to 49 GB and was killed for memory each time: as the fifth pass of the whole-design route at 98
# violations (cluster_eco_22), and as the fourth of the touched-net route at 67 (cluster_eco_24); earlier it stopped
# with a length error (cluster_eco_19, _20). The route therefore ends after pass 2, and the nets that its report
# names lose their wires and are routed once more in a second call of the same length.
PSC_ECO_ROUTE_PASSES ?= 2
# the touched nets alone are routed among the base's wires, with every other net keeping its guides
# (flow/eco.tcl); the whole-design route (PSC_ECO_FULL_ROUTE = 1) stood at 98 violations after four passes
# (cluster_eco_22, _23), the touched-net route at 67 after three (cluster_eco_24)
PSC_ECO_ROUTE_PASSES ?= 2
PSC_ECO_GLOBAL_ROUTER ?= fastroute
PSC_GUIDE_LONG_UM ?= 20
PSC_ECO_FULL_ROUTE ?= 0
PSC_ECO_KEEP_GUIDES ?= 1
PSC_ECO_MARKED_GUIDES ?= own
psc_eco_vars = PSC_ECO_PORTS='$(PSC_ECO_PORTS)' PSC_ECO_PIN_START_UM=$(PSC_ECO_PIN_START_UM) \
	PSC_ECO_PIN_SPAN_UM=$(PSC_ECO_PIN_SPAN_UM) PSC_ECO_PIN_PITCH_TRACKS=$(PSC_ECO_PIN_PITCH_TRACKS) PSC_ECO_PIN_STRAP_CLEARANCE_UM=$(PSC_ECO_PIN_STRAP_CLEARANCE_UM) PSC_ECO_BLOCK_CLEARANCE_UM=$(PSC_ECO_BLOCK_CLEARANCE_UM) PSC_ECO_DETOUR_UM=$(PSC_ECO_DETOUR_UM) PSC_ECO_GAP_SHARE=$(PSC_ECO_GAP_SHARE) PSC_ECO_WIRE_UM=$(PSC_ECO_WIRE_UM) \
	PSC_ECO_BUFFER=$(PSC_ECO_BUFFER) PSC_ECO_ROUTE_PASSES=$(PSC_ECO_ROUTE_PASSES) \
	PSC_ECO_GLOBAL_ROUTER=$(PSC_ECO_GLOBAL_ROUTER) PSC_GUIDE_LONG_UM=$(PSC_GUIDE_LONG_UM) PSC_ECO_FULL_ROUTE=$(PSC_ECO_FULL_ROUTE) \
	PSC_ECO_KEEP_GUIDES=$(PSC_ECO_KEEP_GUIDES) PSC_ECO_MARKED_GUIDES=$(PSC_ECO_MARKED_GUIDES)

.PHONY: port-budgets eco-constraints cluster-eco cluster-eco-fix cluster-eco-swap cluster-eco-trial signoff-cluster-eco tile-xor physical-check-eco checks-eco

# the committed constraints stay as the base was signed off with them; the re-plan's copies are patched from eco/
eco-constraints:
	rm -rf $(PSC_ECO_CONSTRAINTS).new && mkdir -p $(PSC_ECO_CONSTRAINTS).new
	for patch in $(PSC_ECO_PATCHES); do \
		file=$$(basename $$patch .patch); \
		cp $(PSC_ROOT)/constraints/$$file $(PSC_ECO_CONSTRAINTS).new/$$file && \
		patch --quiet --no-backup-if-mismatch --reject-file=- $(PSC_ECO_CONSTRAINTS).new/$$file $$patch || exit 1; \
	done
	rm -rf $(PSC_ECO_CONSTRAINTS) && mv $(PSC_ECO_CONSTRAINTS).new $(PSC_ECO_CONSTRAINTS)

# the ECO reads the routed base with its parasitics and the re-plan's flow SDC, moves the result pins to the notch's
# south-facing edge, cuts the result chains to the new route, routes the touched nets again and writes the final
# report and GDS of the variant. A start that stops on DRT-1231 leaves the net in 6_0_reroute.txt for the next one.
cluster-eco: eco-constraints
	mkdir -p $(PSC_ECO_RESULTS)
	for kind in odb spef; do \
		cmp -s $(PSC_ECO_SOURCE).$$kind $(PSC_ECO_RESULTS)/6_0_source.$$kind || \
		cp $(PSC_ECO_SOURCE).$$kind $(PSC_ECO_RESULTS)/6_0_source.$$kind || exit 1; \
	done
	cp $(PSC_ECO_CONSTRAINTS)/psc_cluster_flow.sdc $(PSC_ECO_RESULTS)/6_0_eco.sdc
	rm -f $(PSC_ECO_RESULTS)/6_0_reroute.txt
	for start in 1 2 3 4; do \
		$(call psc_orfs,psc_cluster) FLOW_VARIANT=$(PSC_CLUSTER_ECO_VARIANT) $(psc_eco_vars) \
			RUN_LOG_NAME_STEM=6_0_eco_$$start RUN_SCRIPT=$(PSC_ROOT)/flow/eco.tcl run && break; \
		test $$start -lt 4 && test $$(cat $(PSC_ECO_RESULTS)/6_0_reroute.txt 2>/dev/null | wc -l) -ge $$start || exit 1; \
	done
	$(call psc_orfs,psc_cluster) FLOW_VARIANT=$(PSC_CLUSTER_ECO_VARIANT) do-6_report do-gds

# timing of the late change: a round of the post-route fix on the ECO's final database and extraction, with the
# re-plan's constraints as the ECO wrote them (variant eco_fix). Its setup step
# (eco_setup) repairs slew, load and setup alone, with no cell moved off a rail or a channel, no clock buffer, no
# buffer removed and no hold buffer resized; the route of the changed cells' nets follows. The clock tree and the
# tiles stay as they are. No hold step follows by default: on the ECO stage's database of cluster_eco_23 the setup
# step left hold at FF at +10.5 ps with no endpoint missing, and the hold step, with the flow's 20 ps margin, then
# buffered the job stream and cost 110.2 ps of setup at SS that the recovery did not win back (trials in
# runs/cluster_eco.rst, ECO timing round). The route ends after PSC_ECO_FIX_ROUTE_PASSES passes, before the
# router's guides-tiles pass (see PSC_ECO_ROUTE_PASSES).
PSC_CLUSTER_ECO_FIX_VARIANT = eco_fix
PSC_CLUSTER_ECO_FIX_STEPS ?= eco_setup
PSC_ECO_FIX_ROUTE_PASSES ?= 2
PSC_CLUSTER_ECO_FIX_RESULTS = $(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/$(PSC_CLUSTER_ECO_FIX_VARIANT)
cluster-eco-fix:
	$(MAKE) --no-print-directory cluster-fix-round PSC_CLUSTER_FIX_VARIANT=$(PSC_CLUSTER_ECO_FIX_VARIANT) \
		PSC_CLUSTER_FIX_SOURCE=$(PSC_ECO_RESULTS)/6_final PSC_CLUSTER_FIX_STEPS='$(PSC_CLUSTER_ECO_FIX_STEPS)' \
		DETAILED_ROUTE_END_ITERATION=$(PSC_ECO_FIX_ROUTE_PASSES) PSC_FIX_ROUTE_FROM=6_0_setup \
		PSC_FIX_SUPPLY_KEEPOUTS=1 PSC_FIX_MARKED_ROUTE=1 PSC_FIX_MARKED_KEEP='res_*'
	$(MAKE) --no-print-directory cluster-eco-swap
	$(MAKE) --no-print-directory cluster-eco-clear

# threshold-voltage swaps on the result outputs' paths, on the timing round's routed extraction (variant eco_swap,
# flow/psc_cluster/output_swap.tcl)
PSC_CLUSTER_ECO_SWAP_VARIANT = eco_swap
PSC_CLUSTER_ECO_SWAP_RESULTS = $(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/$(PSC_CLUSTER_ECO_SWAP_VARIANT)
PSC_SWAP_PORTS ?= res_*
PSC_SWAP_MARGIN_PS ?= 10
PSC_SWAP_HOLD_MARGIN_PS ?= 20
cluster-eco-swap:
	mkdir -p $(PSC_CLUSTER_ECO_SWAP_RESULTS) && for kind in odb sdc spef; do \
		cmp -s $(PSC_CLUSTER_ECO_FIX_RESULTS)/6_final.$$kind $(PSC_CLUSTER_ECO_SWAP_RESULTS)/6_0_source.$$kind || \
		cp $(PSC_CLUSTER_ECO_FIX_RESULTS)/6_final.$$kind $(PSC_CLUSTER_ECO_SWAP_RESULTS)/6_0_source.$$kind || exit 1; \
	done
	rm -f $(PSC_CLUSTER_ECO_SWAP_RESULTS)/6_1_fill.odb
	$(call psc_orfs,psc_cluster) FLOW_VARIANT=$(PSC_CLUSTER_ECO_SWAP_VARIANT) \
		RUN_SCRIPT=$(PSC_ROOT)/flow/psc_cluster/output_swap.tcl PSC_SWAP_PORTS='$(PSC_SWAP_PORTS)' \
		PSC_SWAP_MARGIN_PS=$(PSC_SWAP_MARGIN_PS) PSC_SWAP_HOLD_MARGIN_PS=$(PSC_SWAP_HOLD_MARGIN_PS) \
		RUN_LOG_NAME_STEM=6_0_swap run
	test -s $(PSC_CLUSTER_ECO_SWAP_RESULTS)/6_1_fill.odb
	$(call psc_orfs,psc_cluster) FLOW_VARIANT=$(PSC_CLUSTER_ECO_SWAP_VARIANT) do-6_report do-gds

# second route of the nets that the timing round's last route left with violations, with strips along the notch's
# edges blocked for the route, and wires drawn for the nets of PSC_CLEAR_WIRES (variant eco_clear, the ECO revision's
# final database; flow/psc_cluster/clear_route.tcl). The report is the newest of the timing round's route reports.
PSC_CLUSTER_ECO_FINAL_VARIANT = eco_clear
PSC_CLUSTER_ECO_FINAL_RESULTS = $(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/$(PSC_CLUSTER_ECO_FINAL_VARIANT)
PSC_CLUSTER_ECO_FIX_REPORTS = $(PSC_BUILD)/psc_cluster/reports/asap7/psc_cluster/$(PSC_CLUSTER_ECO_FIX_VARIANT)
PSC_CLEAR_WIRES ?= $(PSC_ROOT)/flow/psc_cluster/eco_wires.tcl
PSC_CLEAR_TRACK_LAYER ?= M6
PSC_CLEAR_SIDE_LAYERS ?= M2 M3
PSC_CLEAR_SIDE_UM ?= 0.03
PSC_CLEAR_ROUTE_PASSES ?= 2
cluster-eco-clear:
	mkdir -p $(PSC_CLUSTER_ECO_FINAL_RESULTS) && for kind in odb sdc spef; do \
		cmp -s $(PSC_CLUSTER_ECO_SWAP_RESULTS)/6_final.$$kind $(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_0_source.$$kind || \
		cp $(PSC_CLUSTER_ECO_SWAP_RESULTS)/6_final.$$kind $(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_0_source.$$kind || exit 1; \
	done
	rm -f $(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_1_fill.odb
	report=$$(ls -t $(PSC_CLUSTER_ECO_FIX_REPORTS)/6_0_fix_drc.rpt $(PSC_CLUSTER_ECO_FIX_REPORTS)/6_0_fix_drc_marked_[0-9].rpt \
		2>/dev/null | head -1) && test -n "$$report" && \
	$(call psc_orfs,psc_cluster) FLOW_VARIANT=$(PSC_CLUSTER_ECO_FINAL_VARIANT) \
		RUN_SCRIPT=$(PSC_ROOT)/flow/psc_cluster/clear_route.tcl PSC_CLEAR_REPORT=$$report \
		PSC_CLEAR_WIRES=$(PSC_CLEAR_WIRES) PSC_CLEAR_TRACK_LAYER=$(PSC_CLEAR_TRACK_LAYER) \
		PSC_CLEAR_SIDE_LAYERS='$(PSC_CLEAR_SIDE_LAYERS)' PSC_CLEAR_SIDE_UM=$(PSC_CLEAR_SIDE_UM) \
		DETAILED_ROUTE_END_ITERATION=$(PSC_CLEAR_ROUTE_PASSES) RUN_LOG_NAME_STEM=6_0_clear run
	test -s $(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_1_fill.odb
	$(call psc_orfs,psc_cluster) FLOW_VARIANT=$(PSC_CLUSTER_ECO_FINAL_VARIANT) do-6_report do-gds

# the same edits on a copy of an unrouted database (variant eco_trial), global route, and a detailed route of the
# touched nets alone, to try the stage before the base is routed
PSC_ECO_TRIAL_RESULTS = $(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/eco_trial
PSC_ECO_TRIAL_SOURCE ?= $(call psc_results,psc_cluster)/4_cts.odb
PSC_ECO_TRIAL_PASSES ?= 8
cluster-eco-trial: eco-constraints
	mkdir -p $(PSC_ECO_TRIAL_RESULTS)
	cp $(PSC_ECO_TRIAL_SOURCE) $(PSC_ECO_TRIAL_RESULTS)/6_0_source.odb
	cp $(PSC_ECO_CONSTRAINTS)/psc_cluster_flow.sdc $(PSC_ECO_TRIAL_RESULTS)/6_0_eco.sdc
	rm -f $(PSC_ECO_TRIAL_RESULTS)/6_0_source.spef $(PSC_ECO_TRIAL_RESULTS)/6_0_reroute.txt
	$(call psc_orfs,psc_cluster) FLOW_VARIANT=eco_trial $(psc_eco_vars) PSC_ECO_ROUTE_PASSES=$(PSC_ECO_TRIAL_PASSES) \
		PSC_ECO_STOP=detailed_route RUN_LOG_NAME_STEM=6_0_eco_trial RUN_SCRIPT=$(PSC_ROOT)/flow/eco.tcl run
	test -s $(PSC_ECO_TRIAL_RESULTS)/6_0_detailed_route.odb

signoff-cluster-eco: eco-constraints
	signoff run signoff/psc_cluster_eco.toml -j $(PSC_CORES)

# every tile instance of the ECO's GDS against the tile's own GDS, layer by layer
PYTHON_EXE ?= python3
PSC_TILE_GDS_BASE ?= $(PSC_BUILD)/psc_tile/results/asap7/psc_tile/fix/6_final.gds
PSC_ECO_GDS ?= $(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_final.gds
PSC_TILE_COUNT ?= 8
tile-xor:
	$(PYTHON_EXE) $(PSC_ROOT)/flow/checks/tile_xor.py $(PSC_ECO_GDS) $(PSC_TILE_GDS_BASE) --cell psc_tile \
		--instances $(PSC_TILE_COUNT) --threads $(PSC_CORES) --report $(PSC_BUILD)/eco/tile_xor.txt

# own checks on the ECO revision's final database (variant eco_swap), in a folder of their own: the floorplan and pin
# sides against the base's record with the result ports on the new edge (flow/eco_plan.py), the SLVT share, flat
# timing, the clock tree and the drop across both levels with the re-plan's constraints, the scan shift through every
# chain, and the tiles' XOR. The four-state run is of the RTL, which the ECO does not change (make checks runs it).
PSC_ECO_CHECKS = $(PSC_BUILD)/checks/eco
PSC_ECO_OWN_CHECKS = port-budgets physical-check-eco slvt-share flat-timing clock-tree top-ir scan-shift tile-xor

# the re-plan's budgets in its SDC files (0.50 ns job inputs, 0.55 ns result outputs), which sign-off's configuration
# does not hold in func, where the locked limits' entries bind first (flow/checks/port_budgets.py)
port-budgets: eco-constraints
	python3 $(PSC_ROOT)/flow/checks/port_budgets.py $(PSC_ECO_CONSTRAINTS)/psc_cluster_func.sdc \
		$(PSC_ECO_CONSTRAINTS)/psc_cluster_shift.sdc $(PSC_ECO_CONSTRAINTS)/psc_cluster_flow.sdc

physical-check-eco:
	mkdir -p $(PSC_ECO_CHECKS)
	cd $(PSC_ROOT) && python3 flow/eco_plan.py $(PSC_CLUSTER_WORK)/plan/floorplan.json $(PSC_ECO_CHECKS)/floorplan.json \
		$(PSC_ECO_PIN_SPAN_UM) '$(PSC_ECO_PORTS)' && \
		python3 tests/check_floorplan.py psc_cluster $(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_final.odb \
		$(PSC_ECO_CHECKS)/floorplan.json 6_final

checks-eco: eco-constraints
	missing=0; for file in $(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_final.odb $(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_final.spef \
		$(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_final.gds $(PSC_TILE_GDS_BASE); do \
		test -f $$file || { echo "checks-eco: no $$file"; missing=1; }; \
	done; exit $$missing
	status=0; for check in $(PSC_ECO_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check PSC_STAGE=6_final PSC_TILE_VARIANT=fix \
			PSC_CLUSTER_VARIANT=$(PSC_CLUSTER_ECO_FINAL_VARIANT) PSC_CHECKS=$(PSC_ECO_CHECKS) PSC_SCAN=$(PSC_ECO_CHECKS)/scan \
			PSC_TOP_CONSTRAINTS=$(PSC_ECO_CONSTRAINTS) PSC_CHECK_THREADS=$(PSC_CORES) PSC_SCAN_THREADS=$(PSC_CORES) \
			&& echo "checks-eco: $$check PASS" || { echo "checks-eco: $$check FAIL"; status=1; }; \
	done; exit $$status
