# PARTITION VIEWS
# The top reads the partition's routed views once they exist. Until then it reads an abstract
# of the partition's clock tree database, or of its placement before that. The LEF and each
# corner's Liberty are written in separate sessions, so that no view mixes corners.
ROUTED_VIEWS = build/rob_vault/views
ABSTRACT_SOURCE ?= $(firstword $(wildcard build/rob_vault/9_cts.odb) build/rob_vault/8_dpl.odb)
ABSTRACT_DIR = build/tanager_rob/abstract
VAULT_VIEWS ?= $(if $(wildcard $(ROUTED_VIEWS)/rob_vault.lef),$(ROUTED_VIEWS),$(ABSTRACT_DIR))
ABSTRACT_SCRIPT = flow/kit.tcl flow/rob_vault/settings.tcl flow/tanager_rob/abstract.tcl
# The routed views add an early library a corner (flow/views.tcl, EARLY ARCS), which the abstract has not.
VAULT_FILES = $(VAULT_VIEWS)/rob_vault.lef $(foreach corner,SS TT FF,$(VAULT_VIEWS)/rob_vault_$(corner).lib \
	$(if $(filter $(ROUTED_VIEWS),$(VAULT_VIEWS)),$(VAULT_VIEWS)/rob_vault_$(corner)_min.lib))
export ABSTRACT_SOURCE VAULT_VIEWS

# A stage of the top that reads partition databases ($2) as they stand. They are hashed with the
# other inputs but are no prerequisites, so that the top never starts a partition stage.
define run_top_stage
@mkdir -p build/tanager_rob/logs build/tanager_rob/reports/$1
@for file in $2; do test -f $$file || { echo "FAIL: $$file does not exist"; exit 1; }; done
@if $(STAMP) current $@ $(filter-out FORCE,$^) $2; then \
	echo "tanager_rob $1 is current"; \
else \
	echo "tanager_rob $1 running, log in build/tanager_rob/logs/$1.log"; \
	start=$$(date +%s); \
	if (export LEVEL=tanager_rob STAGE=$1; $3) > build/tanager_rob/logs/$1.log 2>&1; then \
		$(STAMP) write $@ $(filter-out FORCE,$^) $2; \
		echo "tanager_rob $1 done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 30 build/tanager_rob/logs/$1.log; echo "tanager_rob $1 failed"; rm -f $@.sha256; exit 1; \
	fi; \
fi
endef

.PRECIOUS: $(ABSTRACT_DIR)/rob_vault.lef $(ABSTRACT_DIR)/rob_vault_%.lib

$(ABSTRACT_DIR)/rob_vault.lef: $(ABSTRACT_SCRIPT) FORCE
	$(call run_top_stage,0_abstract_lef,$(ABSTRACT_SOURCE),ABSTRACT_VIEW=lef $(OPENROAD) flow/tanager_rob/abstract.tcl)

$(ABSTRACT_DIR)/rob_vault_%.lib: $(ABSTRACT_SCRIPT) constraints/rob_vault.func.sdc FORCE
	$(call run_top_stage,0_abstract_$*,$(ABSTRACT_SOURCE),ABSTRACT_VIEW=$* $(OPENROAD) flow/tanager_rob/abstract.tcl)

# Synthesis reads the slow view for the black box, and every later stage reads it with the LEF.
TOP_STAGES = 2_floorplan 3_pdn 4_tap 5_scan 6_gpl 7_repair 8_dpl 9_cts 10_grt 11_route final
build/tanager_rob/1_synth.v: $(VAULT_VIEWS)/rob_vault_SS.lib
build/tanager_rob/3_pdn.odb: flow/tanager_rob/grid.tcl
$(foreach stage,$(TOP_STAGES),build/tanager_rob/$(stage).odb): $(VAULT_FILES)

# PARTITION CLOCK
# The partition's insertion delay at each corner, measured behind its clock pin on its routed
# database, or on its clock tree database before that.
PARTITION_CLOCK_DB ?= $(firstword $(wildcard build/rob_vault/final.odb build/rob_vault/9_cts.odb))
PARTITION_SPEF = $(if $(findstring final,$(PARTITION_CLOCK_DB)),build/rob_vault/final.spef)
PARTITION_CLOCK = build/tanager_rob/clock/partition.txt
SKEW_SCRIPT = flow/kit.tcl flow/rob_vault/settings.tcl flow/tanager_rob/settings.tcl flow/tanager_rob/clock_skew.tcl

$(PARTITION_CLOCK): $(SKEW_SCRIPT) constraints/rob_vault.func.sdc FORCE
	@test -n "$(PARTITION_CLOCK_DB)" || { echo "FAIL: the partition has no clock tree database yet"; exit 1; }
	@mkdir -p $(@D)
	$(call run_top_stage,0_partition_clock,$(PARTITION_CLOCK_DB) $(PARTITION_SPEF),SKEW_SIDE=partition \
		SKEW_DB=$(PARTITION_CLOCK_DB) SKEW_SPEF=$(PARTITION_SPEF) SKEW_TABLE=$@ $(OPENROAD) flow/tanager_rob/clock_skew.tcl)

# LAYOUT STAGES
# From the clock tree on, a stage loads the SS, TT and FF corners and reports at each.
TOP_COMMON = flow/kit.tcl flow/common.tcl flow/corners.tcl flow/tanager_rob/clocks.tcl flow/tanager_rob/settings.tcl \
	constraints/tanager_rob.func.sdc
.PRECIOUS: build/tanager_rob/9_cts.odb build/tanager_rob/10_grt.odb build/tanager_rob/11_route.odb

build/tanager_rob/9_cts.odb: build/tanager_rob/8_dpl.odb $(TOP_COMMON) flow/tanager_rob/cts.tcl flow/tanager_rob/restitch.tcl flow/tanager_rob/test_enable.tcl \
		$(PARTITION_CLOCK) FORCE
	$(call run_stage,tanager_rob,9_cts,PARTITION_CLOCK=$(PARTITION_CLOCK) $(OPENROAD) flow/tanager_rob/cts.tcl)

build/tanager_rob/10_grt.odb: build/tanager_rob/9_cts.odb $(TOP_COMMON) flow/tanager_rob/global_route.tcl FORCE
	$(call run_stage,tanager_rob,10_grt,$(OPENROAD) flow/tanager_rob/global_route.tcl)

# Detailed routing may take more threads than the other stages, when the machine allows.
build/tanager_rob/11_route.odb: build/tanager_rob/10_grt.odb $(TOP_COMMON) flow/tanager_rob/detail_route.tcl FORCE
	$(call run_stage,tanager_rob,11_route,ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/tanager_rob/detail_route.tcl)

# ECO
# The routed database's last slew and hold misses, found by query and mended by threshold
# flavour and by delay cells put in place of buffers of the same outline, which move no wire,
# and only then by edits that the design is routed again for (flow/tanager_rob/eco.tcl).
.PRECIOUS: build/tanager_rob/13_eco.odb
# Where the first round routes again (13_eco_routed.odb), a second round mends what the new route
# moved, without routing.
build/tanager_rob/13_eco.odb: build/tanager_rob/11_route.odb $(TOP_COMMON) flow/tanager_rob/eco.tcl flow/tanager_rob/in_place.tcl FORCE
	$(call run_stage,tanager_rob,13_eco,rm -f build/tanager_rob/13_eco_routed.odb build/tanager_rob/13_eco_routed.spef && \
		$(OPENROAD) flow/tanager_rob/eco.tcl && \
		if test -f build/tanager_rob/13_eco_routed.spef; then ECO_ROUND=2 $(OPENROAD) flow/tanager_rob/eco.tcl; fi)

# FINAL
# The database, DEF, netlist and GDS that sign-off reads, from the ECO's database. The partition's
# GDS is merged in.
FINAL_SOURCE = build/tanager_rob/13_eco.odb
VAULT_GDS ?= build/rob_vault/final.gds

build/tanager_rob/final.odb: $(FINAL_SOURCE) $(TOP_COMMON) flow/tanager_rob/final.tcl flow/stream.py FORCE
	$(call run_top_stage,12_final,$(VAULT_GDS),FINAL_SOURCE=$< VAULT_GDS=$(VAULT_GDS) $(OPENROAD) flow/tanager_rob/final.tcl)

build/tanager_rob/final.gds: build/tanager_rob/final.odb ; @test -f $@

# TOP TARGETS
.PHONY: tanager_rob-eco tanager_rob-abstract tanager_rob-picture tanager_rob-final tanager_rob-clock-skew tanager_rob-bumps tanager_rob-ir \
	check-targets-top check-targets-top-bad check-targets-top-bad-routing signoff-tanager_rob
tanager_rob-abstract: $(ABSTRACT_DIR)/rob_vault.lef $(foreach corner,SS TT FF,$(ABSTRACT_DIR)/rob_vault_$(corner).lib) ; @:
tanager_rob-grt: build/tanager_rob/10_grt.odb ; @:
tanager_rob-route: build/tanager_rob/11_route.odb ; @:
tanager_rob-eco: build/tanager_rob/13_eco.odb ; @:
tanager_rob-final: build/tanager_rob/final.odb build/tanager_rob/final.gds ; @:

# Arrivals at the port registers of both levels, on the top's latest database.
SKEW_TOP_DB ?= $(lastword $(wildcard build/tanager_rob/9_cts.odb build/tanager_rob/10_grt.odb build/tanager_rob/final.odb))
SKEW_TOP_SPEF = $(if $(findstring final,$(SKEW_TOP_DB)),build/tanager_rob/final.spef)
tanager_rob-clock-skew: $(PARTITION_CLOCK) $(SKEW_SCRIPT)
	SKEW_SIDE=top SKEW_DB=$(SKEW_TOP_DB) SKEW_SPEF=$(SKEW_TOP_SPEF) SKEW_PARTITION=$(PARTITION_CLOCK) \
		SKEW_TABLE=build/tanager_rob/clock/both_levels.txt \
		$(OPENROAD) flow/tanager_rob/clock_skew.tcl > build/tanager_rob/logs/clock_skew.log 2>&1 \
		|| { tail -20 build/tanager_rob/logs/clock_skew.log; exit 1; }
	@cat build/tanager_rob/clock/both_levels.txt

# The bump plan as sign-off's power sources, for signoff/tanager_rob.toml.
BUMP_SCRIPT = flow/tanager_rob/settings.tcl flow/tanager_rob/bump_plan.tcl flow/tanager_rob/bumps.tcl
tanager_rob-bumps: build/tanager_rob/3_pdn.odb $(BUMP_SCRIPT)
	@mkdir -p build/tanager_rob/reports
	@BUMP_DB=$< BUMP_FILE=build/tanager_rob/reports/bumps.toml $(OPENROAD) flow/tanager_rob/bumps.tcl > /dev/null
	@cat build/tanager_rob/reports/bumps.toml

# The flow's own drop estimate on the final database, fed from the bump plan.
IR_SCRIPT = $(TOP_COMMON) flow/tanager_rob/bump_plan.tcl flow/tanager_rob/ir.tcl
tanager_rob-ir: build/tanager_rob/final.odb $(IR_SCRIPT)
	@mkdir -p build/tanager_rob/logs
	LEVEL=tanager_rob STAGE=ir IR_DB=$< $(OPENROAD) flow/tanager_rob/ir.tcl > build/tanager_rob/logs/ir.log 2>&1 \
		|| { tail -20 build/tanager_rob/logs/ir.log; exit 1; }
	@grep '^IR' build/tanager_rob/logs/ir.log | tee build/tanager_rob/reports/ir.txt

# The top's targets on its routed database, and once on a database with a partition moved so
# that its channel is too wide, which the check must refuse.
TARGETS_TOP = flow/netlist.tcl flow/tanager_rob/settings.tcl flow/tanager_rob/check_targets.tcl
check-targets-top: build/tanager_rob/final.odb $(TARGETS_TOP)
	TARGET_DB=$< $(OPENROAD) flow/tanager_rob/check_targets.tcl > build/tanager_rob/reports/targets.txt 2>&1 \
		|| { cat build/tanager_rob/reports/targets.txt; exit 1; }
	@grep -E '^(PASS|FAIL)|targets' build/tanager_rob/reports/targets.txt

check-targets-top-bad: build/tanager_rob/final.odb $(TARGETS_TOP)
	@mkdir -p build/tanager_rob/bad
	@if TARGET_DB=$< TARGET_FAULT=channel $(OPENROAD) flow/tanager_rob/check_targets.tcl \
		> build/tanager_rob/bad/targets.txt 2>&1; then \
		cat build/tanager_rob/bad/targets.txt; echo "the targets check passed a channel of over 10 um"; exit 1; \
	elif grep -q '^FAIL floorplan/channels' build/tanager_rob/bad/targets.txt; then \
		echo "the targets check refused the wide channel, as it must:"; grep '^FAIL' build/tanager_rob/bad/targets.txt; \
	else \
		cat build/tanager_rob/bad/targets.txt; echo "the targets check failed for another reason"; exit 1; \
	fi

# The same on a database with one net routed on M8, which the routing check must refuse.
check-targets-top-bad-routing: build/tanager_rob/final.odb $(TARGETS_TOP)
	@mkdir -p build/tanager_rob/bad
	@if TARGET_DB=$< TARGET_FAULT=routing $(OPENROAD) flow/tanager_rob/check_targets.tcl \
		> build/tanager_rob/bad/routing.txt 2>&1; then \
		cat build/tanager_rob/bad/routing.txt; echo "the targets check passed a wire on M8"; exit 1; \
	elif grep -q '^FAIL routing/signal' build/tanager_rob/bad/routing.txt; then \
		echo "the targets check refused the wire on M8, as it must:"; grep '^FAIL' build/tanager_rob/bad/routing.txt; \
	else \
		cat build/tanager_rob/bad/routing.txt; echo "the targets check failed for another reason"; exit 1; \
	fi

signoff-tanager_rob: build/tanager_rob/final.odb build/tanager_rob/final.gds
	signoff run signoff/tanager_rob.toml -j $(NUM_THREADS) -D vault_views=$(VAULT_VIEWS) \
		--out build/signoff/tanager_rob_full

# A small picture of the placement, cells coloured by unit, for the run record.
tanager_rob-picture: build/tanager_rob/8_dpl.odb flow/tanager_rob/picture.tcl flow/tanager_rob/picture.py
	PICTURE_ODB=$< PICTURE_DUMP=build/tanager_rob/reports/8_dpl/placement.txt $(OPENROAD) flow/tanager_rob/picture.tcl
	@mkdir -p runs
	python3 flow/tanager_rob/picture.py build/tanager_rob/reports/8_dpl/placement.txt runs/tanager_rob_place.png 1600
