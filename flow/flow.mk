NUM_THREADS ?= 4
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

# SHORT NAMES
%-synth: build/%/1_synth.v ; @:
%-floorplan: build/%/2_floorplan.odb ; @:
%-pdn: build/%/3_pdn.odb ; @:
%-tap: build/%/4_tap.odb ; @:
%-scan: build/%/5_scan.odb ; @:
%-gpl: build/%/6_gpl.odb ; @:
%-repair: build/%/7_repair.odb ; @:
%-dpl: build/%/8_dpl.odb ; @:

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
