# The recorded layouts of both levels were made on 8 threads, and a stage repeats exactly at a
# fixed thread count.
NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS FLOW_HOME

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
STAMP = python3 flow/stamp.py

.SECONDEXPANSION:
.PHONY: FORCE
FORCE:

design_json = $(firstword $(wildcard designs/$1.json) design.json)
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(call design_json,$1)"))["files"]))')

# STAGE RUNNER
# A stage runs only when the hash of its inputs differs from the one stamped beside its output,
# so a fresh checkout over a kept build folder reuses every stage that is still current.
define run_stage
@mkdir -p build/$1/logs build/$1/reports/$2
@if $(STAMP) current $@ $(filter-out FORCE,$^); then \
	echo "$1 $2 is current"; \
else \
	echo "$1 $2 running, log in build/$1/logs/$2.log"; \
	start=$$(date +%s); \
	if (export LEVEL=$1 STAGE=$2; $3) > build/$1/logs/$2.log 2>&1; then \
		$(STAMP) write $@ $(filter-out FORCE,$^); \
		echo "$1 $2 done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 30 build/$1/logs/$2.log; echo "$1 $2 failed"; rm -f $@.sha256; exit 1; \
	fi; \
fi
endef

OR_COMMON = flow/kit.tcl flow/common.tcl flow/%/settings.tcl constraints/%.func.sdc

# STAGES
.PRECIOUS: build/%/1_synth.v build/%/2_floorplan.odb build/%/3_pdn.odb build/%/4_tap.odb \
	build/%/5_scan.odb build/%/6_gpl.odb build/%/7_repair.odb build/%/8_dpl.odb

build/%/1_synth.v: flow/kit.tcl flow/synth.tcl flow/cells.py flow/%/settings.tcl $$(call design_json,$$*) $$(call rtl_files,$$*) FORCE
	$(call run_stage,$*,1_synth,RTL_FILES="$(call rtl_files,$*)" yosys -c flow/synth.tcl && python3 flow/cells.py $*)

build/%/2_floorplan.odb: build/%/1_synth.v $(OR_COMMON) flow/%/floorplan.tcl FORCE
	$(call run_stage,$*,2_floorplan,$(OPENROAD) flow/$*/floorplan.tcl)

build/%/3_pdn.odb: build/%/2_floorplan.odb $(OR_COMMON) flow/%/pdn.tcl FORCE
	$(call run_stage,$*,3_pdn,$(OPENROAD) flow/$*/pdn.tcl)

build/%/4_tap.odb: build/%/3_pdn.odb $(OR_COMMON) flow/tapcell.tcl FORCE
	$(call run_stage,$*,4_tap,$(OPENROAD) flow/tapcell.tcl)

build/%/5_scan.odb: build/%/4_tap.odb $(OR_COMMON) flow/netlist.tcl flow/scan.tcl FORCE
	$(call run_stage,$*,5_scan,$(OPENROAD) flow/scan.tcl)

build/%/6_gpl.odb: build/%/5_scan.odb $(OR_COMMON) flow/report.tcl flow/global_place.tcl FORCE
	$(call run_stage,$*,6_gpl,$(OPENROAD) flow/global_place.tcl)

build/%/7_repair.odb: build/%/6_gpl.odb $(OR_COMMON) flow/report.tcl flow/repair.tcl FORCE
	$(call run_stage,$*,7_repair,$(OPENROAD) flow/repair.tcl)

build/%/8_dpl.odb: build/%/7_repair.odb $(OR_COMMON) flow/report.tcl flow/detail_place.tcl FORCE
	$(call run_stage,$*,8_dpl,$(OPENROAD) flow/detail_place.tcl)

# From the clock tree on, a stage loads the SS, TT and FF corners and reports at each.
OR_CORNERS = $(OR_COMMON) flow/corners.tcl

.PRECIOUS: build/%/9_cts.odb build/%/10_grt.odb build/%/11_route.odb build/%/13_eco.odb \
	build/%/final.odb build/%/final.gds build/%/views/views.stamp

build/%/9_cts.odb: build/%/8_dpl.odb $(OR_CORNERS) flow/cts.tcl FORCE
	$(call run_stage,$*,9_cts,$(OPENROAD) flow/cts.tcl)

build/%/10_grt.odb: build/%/9_cts.odb $(OR_CORNERS) flow/global_route.tcl FORCE
	$(call run_stage,$*,10_grt,$(OPENROAD) flow/global_route.tcl)

# Detailed routing may take more threads than the other stages, when the machine allows.
ROUTE_THREADS ?= $(NUM_THREADS)

build/%/11_route.odb: build/%/10_grt.odb $(OR_CORNERS) flow/detail_route.tcl FORCE
	$(call run_stage,$*,11_route,NUM_THREADS=$(ROUTE_THREADS) \
		openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl)

# A level named here has an ECO on its routed database, which the final stage then takes.
ECO_LEVELS = rob_vault
final_source = build/$1/$(if $(filter $1,$(ECO_LEVELS)),13_eco,11_route).odb

build/%/13_eco.odb: build/%/11_route.odb $(OR_CORNERS) flow/%/eco.tcl FORCE
	$(call run_stage,$*,13_eco,$(OPENROAD) flow/$*/eco.tcl)

build/%/final.odb: $$(call final_source,$$*) $(OR_CORNERS) flow/final.tcl flow/stream.py FORCE
	$(call run_stage,$*,12_final,FINAL_SOURCE=$< $(OPENROAD) flow/final.tcl)

build/%/final.gds: build/%/final.odb ; @test -f $@

# VIEWS
# The abstract and one Liberty view a corner, each from a session of its own, into build/LEVEL/views.
VIEW_CORNERS = SS TT FF
build/%/views/views.stamp: build/%/final.odb $(OR_CORNERS) flow/views.tcl FORCE
	$(call run_stage,$*,views,for view in lef $(VIEW_CORNERS); do \
		VIEW=$$view STAGE=views_$$view $(OPENROAD) flow/views.tcl || exit 1; done && touch $@)

# SHORT NAMES
%-synth: build/%/1_synth.v ; @:
%-floorplan: build/%/2_floorplan.odb ; @:
%-pdn: build/%/3_pdn.odb ; @:
%-tap: build/%/4_tap.odb ; @:
%-scan: build/%/5_scan.odb ; @:
%-gpl: build/%/6_gpl.odb ; @:
%-repair: build/%/7_repair.odb ; @:
%-dpl: build/%/8_dpl.odb ; @:
%-cts: build/%/9_cts.odb ; @:
%-grt: build/%/10_grt.odb ; @:
%-route: build/%/11_route.odb ; @:
%-final: build/%/final.gds ; @:
%-views: build/%/views/views.stamp ; @:

# CHECKS
# The targets check on the placed design, and once on a settings file with the utilization
# moved off target, which it must refuse.
check-targets-%: build/%/8_dpl.odb flow/check_targets.tcl flow/netlist.tcl
	LEVEL=$* PLACED=build/$*/8_dpl.odb $(OPENROAD) flow/check_targets.tcl > build/$*/reports/targets.txt 2>&1 \
		|| { cat build/$*/reports/targets.txt; exit 1; }
	@grep -E '^(PASS|FAIL)|targets' build/$*/reports/targets.txt

check-targets-bad-%: build/%/8_dpl.odb flow/check_targets.tcl flow/netlist.tcl
	@mkdir -p build/$*/bad
	sed -e 's/^set core_utilization .*/set core_utilization 0.70/' flow/$*/settings.tcl > build/$*/bad/settings.tcl
	@if LEVEL=$* SETTINGS=build/$*/bad/settings.tcl PLACED=build/$*/8_dpl.odb \
		$(OPENROAD) flow/check_targets.tcl > build/$*/bad/targets.txt 2>&1; then \
		echo "the targets check passed a utilization of 0.70"; exit 1; \
	elif grep -q '^FAIL settings/utilization' build/$*/bad/targets.txt; then \
		echo "the targets check refused the altered settings, as it must:"; \
		grep '^FAIL' build/$*/bad/targets.txt; \
	else \
		cat build/$*/bad/targets.txt; echo "the targets check failed for another reason"; exit 1; \
	fi

# Each of the flow's own checks, handed a fault that it must refuse.
FLOW_FAULTS = sdc_name unconstrained macro_overlap macro_outside supply_pin supply_grid

# The targets again on the routed database, with the routed signal layers, and once with a
# wire added above the top routing layer, which the check must refuse.
check-routing-%: build/%/final.odb flow/check_targets.tcl flow/netlist.tcl
	LEVEL=$* PLACED=build/$*/8_dpl.odb ROUTED=$< $(OPENROAD) flow/check_targets.tcl \
		> build/$*/reports/targets_routed.txt 2>&1 || { cat build/$*/reports/targets_routed.txt; exit 1; }
	@grep -E '^(PASS|FAIL)|targets' build/$*/reports/targets_routed.txt

check-routing-bad-%: build/%/final.odb flow/check_targets.tcl flow/netlist.tcl
	@mkdir -p build/$*/bad
	@if LEVEL=$* PLACED=build/$*/8_dpl.odb ROUTED=$< ROUTING_FAULT=1 $(OPENROAD) flow/check_targets.tcl \
		> build/$*/bad/routing.txt 2>&1; then \
		echo "the targets check passed a wire above the top routing layer"; exit 1; \
	elif grep -q '^FAIL routing/signal' build/$*/bad/routing.txt; then \
		echo "the targets check refused the wire above the top routing layer, as it must:"; \
		grep '^FAIL' build/$*/bad/routing.txt; \
	else \
		cat build/$*/bad/routing.txt; echo "the targets check failed for another reason"; exit 1; \
	fi

check-faults-%: build/%/8_dpl.odb flow/check_faults.tcl
	@mkdir -p build/$*/bad
	@for fault in $(FLOW_FAULTS); do \
		if LEVEL=$* STAGE=faults FAULT=$$fault $(OPENROAD) flow/check_faults.tcl \
			> build/$*/bad/$$fault.log 2>&1; then \
			tail -5 build/$*/bad/$$fault.log; echo "the $$fault fault was not refused"; exit 1; \
		fi; \
		grep -m1 'FAIL:' build/$*/bad/$$fault.log | sed "s/^/$$fault refused: /" \
			|| { tail -5 build/$*/bad/$$fault.log; echo "the $$fault run failed for another reason"; exit 1; }; \
	done

# The checks of the stages after placement, handed faults on the clock tree stage's database
# that they must refuse. Not part of CI.
LATE_FAULTS = clock_slew port_skew electrical

check-late-faults-%: build/%/9_cts.odb flow/check_late_faults.tcl flow/corners.tcl
	@mkdir -p build/$*/bad
	@for fault in $(LATE_FAULTS); do \
		if LEVEL=$* STAGE=faults_late FAULT=$$fault $(OPENROAD) flow/check_late_faults.tcl \
			> build/$*/bad/$$fault.log 2>&1; then \
			tail -5 build/$*/bad/$$fault.log; echo "the $$fault fault was not refused"; exit 1; \
		fi; \
		grep -m1 'FAIL:' build/$*/bad/$$fault.log | sed "s/^/$$fault refused: /" \
			|| { tail -5 build/$*/bad/$$fault.log; echo "the $$fault run failed for another reason"; exit 1; }; \
	done

early-%: build/%/8_dpl.odb
	signoff run signoff/$*.toml --early build/$*/8_dpl.odb --out build/$*/signoff_early -j $(NUM_THREADS)

# CI
# The level from RTL to detailed placement, with the flow's own checks in each stage, then
# signoff's early checks, the targets check and the refusals of bad inputs.
ci-%: early-% check-targets-% check-targets-bad-% check-faults-% ; @:

# CONGESTION
congestion-%: build/%/8_dpl.odb flow/congestion.tcl
	@mkdir -p build/$*/reports/congestion
	LEVEL=$* STAGE=congestion $(OPENROAD) flow/congestion.tcl > build/$*/logs/congestion.log 2>&1 \
		|| { tail -30 build/$*/logs/congestion.log; exit 1; }
	@grep -A12 'Final congestion report' build/$*/logs/congestion.log
	@cat build/$*/reports/congestion/global_route_slack.rpt

# PICTURE
picture-%: build/%/8_dpl.odb flow/picture.tcl
	@mkdir -p runs
	LEVEL=$* ODB=build/$*/8_dpl.odb PNG=runs/$*_place.png \
		xvfb-run -a openroad -no_init -no_splash -gui flow/picture.tcl > build/$*/logs/picture.log 2>&1 \
		|| { tail -20 build/$*/logs/picture.log; exit 1; }

# The routed partition, reduced to a small palette for the run record.
route-picture-%: build/%/final.odb flow/picture.tcl
	@mkdir -p runs
	LEVEL=$* ODB=$< PNG=build/$*/reports/route.png \
		xvfb-run -a openroad -no_init -no_splash -gui flow/picture.tcl > build/$*/logs/route_picture.log 2>&1 \
		|| { tail -20 build/$*/logs/route_picture.log; exit 1; }
	convert build/$*/reports/route.png -colors 32 runs/$*_route.png

# SIGN-OFF
# Every check on the final layout; it takes long, so run it in the background. SIGNOFF_ARGS=--record
# renews the level's row in runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff-%: build/%/final.gds build/%/views/views.stamp
	signoff run signoff/$*.toml -j $(NUM_THREADS) --out build/signoff/$*_full $(SIGNOFF_ARGS)
