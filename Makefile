SHELL := /bin/bash
export TMPDIR ?= /tmp
PSC_CORES ?= 6

include flow/flow.mk
include flow/views.mk
include flow/eco.mk

PSC_TILE_PLACED = $(call psc_results,psc_tile)/3_place.odb
PSC_CLUSTER_SYNTH = $(call psc_results,psc_cluster)/1_2_yosys.v

.PHONY: ci ci-function ci-flow unit lock bench mutants coverage early-tile early-cluster
.PHONY: signoff signoff-tile signoff-cluster checks clean

# continuous integration: function and flow side by side, PSC_CORES threads each
# coverage runs at the end of the flow side, because the function side's mutants make it the longer one
ci:
	$(MAKE) --no-print-directory --output-sync=target -j2 ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory lock
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory mutants

ci-flow:
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-check
	$(MAKE) --no-print-directory early-tile
	$(MAKE) --no-print-directory tile-abstract
	$(MAKE) --no-print-directory cluster-synth
	$(MAKE) --no-print-directory early-cluster
	$(MAKE) --no-print-directory coverage

lock:
	signoff lock

unit:
	python3 -m pytest -q tests

bench:
	signoff run signoff/psc_cluster.toml --only lock,design,bench -j $(PSC_CORES) --out build/signoff/ci_bench

mutants:
	signoff run signoff/psc_cluster.toml --only mutants -j $(PSC_CORES) --out build/signoff/ci_mutants

coverage:
	signoff run signoff/psc_cluster.toml --only coverage -j $(PSC_CORES) --out build/signoff/coverage

early-tile:
	signoff run signoff/psc_tile.toml --early $(PSC_TILE_PLACED) -j $(PSC_CORES) --out build/signoff/ci_tile_early

early-cluster:
	signoff run signoff/psc_cluster.toml --early $(PSC_CLUSTER_SYNTH) -j $(PSC_CORES) --out build/signoff/ci_cluster_early

# the whole build from the committed files: tile to GDS, its post-route fix and views, then the cluster to GDS
# with the fix's GDS merged and its own post-route fix, and the late change as an ECO on the routed cluster
.PHONY: layout
layout:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-fix
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory cluster-final
	$(MAKE) --no-print-directory cluster-fix
	$(MAKE) --no-print-directory cluster-eco
	$(MAKE) --no-print-directory cluster-eco-fix

# sign-off from a clean checkout: the whole build, then the sign-off of the tile and of both cluster revisions, and
# the own checks
# every part runs even after another has failed, so that one build gives the whole list. The tile's run must come
# before the cluster's, whose levels check reads it.
signoff:
	$(MAKE) --no-print-directory layout
	status=0; for part in signoff-tile signoff-cluster signoff-cluster-eco checks checks-eco; do \
		$(MAKE) --no-print-directory $$part || status=1; \
	done; exit $$status

signoff-tile:
	signoff run signoff/psc_tile.toml -j $(PSC_CORES)

signoff-cluster:
	signoff run signoff/psc_cluster.toml -j $(PSC_CORES)

clean:
	rm -rf build/psc_tile build/psc_cluster build/signoff

# own checks
include flow/checks/physical.mk

# four-state simulation of the whole cluster in Icarus: every flop starts unknown, and the bench fails on an
# unknown control output in any cycle after the power-up reset, later resets included
PSC_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/psc_cluster.json'))['files']))")
PSC_FOUR_STATE_TESTS ?= registers resets held_write

.PHONY: four-state

# Icarus has no $past, so the RTL assertions are left to the two-state bench
four-state:
	mkdir -p $(PSC_CHECKS)
	iverilog -g2012 -gno-assertions -s psc_cluster_tb -o $(PSC_CHECKS)/four_state.vvp \
		$(patsubst rtl/%,$(PSC_RTL)/%,$(PSC_RTL_FILES)) tb/psc_cluster_tb.sv \
		tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/fakeram_256x64.sv tb/cells/fakeram7_256x32.sv \
		2> $(PSC_CHECKS)/four_state_build.log || { grep -v sorry $(PSC_CHECKS)/four_state_build.log; exit 1; }
	for test in $(PSC_FOUR_STATE_TESTS); do \
		timeout 1800 vvp -n $(PSC_CHECKS)/four_state.vvp +test=$$test > $(PSC_CHECKS)/four_state_$$test.log 2>&1 & \
	done; wait; status=0; for test in $(PSC_FOUR_STATE_TESTS); do \
		if grep -qx 'BENCH PASS' $(PSC_CHECKS)/four_state_$$test.log; then echo "four-state $$test: BENCH PASS"; \
		else grep -m 10 'BENCH FAIL\|rror' $(PSC_CHECKS)/four_state_$$test.log; echo "four-state $$test: FAIL"; status=1; fi; \
	done; exit $$status

# layout pictures for runs/
.PHONY: pictures

pictures:
	openroad -python -exit flow/place_map.py $(PSC_TILE_PLACED) runs/psc_tile_place.png 900
	openroad -python -exit flow/place_map.py $(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/base/4_cts.odb \
		runs/psc_cluster_cts.png 600
	openroad -python -exit flow/place_map.py $(PSC_BUILD)/psc_cluster/results/asap7/psc_cluster/$(PSC_CLUSTER_BASE_VARIANT)/6_final.odb \
		runs/psc_cluster_route.png 600
	openroad -python -exit flow/place_map.py $(PSC_CLUSTER_ECO_FINAL_RESULTS)/6_final.odb \
		runs/psc_cluster_eco_route.png 600

include flow/checks/scan.mk

# own checks on the final databases, with both levels' post-route fixes
# the scripts time a database without its SPEF on estimates, so every input is required before the first check
PSC_OWN_CHECKS = slvt-share physical-check top-ir flat-timing clock-tree scan-shift four-state
PSC_FINAL_INPUTS = $(foreach level,psc_tile psc_cluster,$(foreach kind,odb spef, \
	$(call psc_level_results,$(level))/6_final.$(kind)) $(call psc_work,$(level))/plan/floorplan.json) \
	$(PSC_TILE_VIEWS)/psc_tile_slow.lib signoff/psc_cluster.power.toml

checks: PSC_TILE_VARIANT = fix
checks: PSC_CLUSTER_VARIANT = $(PSC_CLUSTER_BASE_VARIANT)
checks:
	missing=0; for file in $(PSC_FINAL_INPUTS); do \
		test -f $$file || { echo "checks: no $$file"; missing=1; }; \
	done; exit $$missing
	status=0; for check in $(PSC_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check PSC_STAGE=6_final PSC_TILE_VARIANT=$(PSC_TILE_VARIANT) \
			PSC_CLUSTER_VARIANT=$(PSC_CLUSTER_VARIANT) \
			PSC_CHECK_THREADS=$(PSC_CORES) PSC_SCAN_THREADS=$(PSC_CORES) \
			&& echo "checks: $$check PASS" || { echo "checks: $$check FAIL"; status=1; }; \
	done; exit $$status
