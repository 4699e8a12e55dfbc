NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: FORCE scan-sim-rob_vault scan-sim-tanager_rob scan-sim-broken-rob_vault scan-plan-broken-tanager_rob \
	xprop xprop-broken flat-timing flat-timing-broken

FORCE:

# DATABASES
# Each check reads the final database of both levels and fails where one is missing. CHECK_STAGE
# names an earlier stage for both (8_dpl, 10_grt), and TOP_STAGE or VAULT_STAGE for one level.
CHECK_STAGE ?= final
TOP_STAGE ?= $(CHECK_STAGE)
VAULT_STAGE ?= $(CHECK_STAGE)
level_stage = $(if $(filter rob_vault,$1),$(VAULT_STAGE),$(TOP_STAGE))
level_db = build/$1/$(call level_stage,$1).odb

# SCAN SHIFT SIMULATION
SCAN_CYCLES = 1100
SCAN_SEED = 1
SCAN_LIBERTY = build/scan/liberty.v
VERILATOR_FLAGS = --binary --timing --top-module scan_tb -j $(NUM_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
	+define+SCAN_CYCLES=$(SCAN_CYCLES) +define+SCAN_SEED=$(SCAN_SEED)

# Cell functions come from the Liberty, which has the same function at every corner.
$(SCAN_LIBERTY): tests/tests.mk
	@mkdir -p $(@D)
	yosys -q -l build/scan/liberty.log -p "$(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,R L SL,\
		read_liberty -ignore_miss_func $(firstword $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)));)) \
		write_verilog -noattr $@"

# Netlist and chain trace of one level, from its database. The database is not a prerequisite,
# so that a check never starts the flow.
build/scan/%/chains.txt: tests/scan/chains.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(call level_db,$*) || { echo "FAIL: $(call level_db,$*) does not exist"; exit 1; }
	SCAN_DB=$(call level_db,$*) SCAN_OUT=$(@D) $(OPENROAD) tests/scan/chains.tcl > $(@D)/chains.log 2>&1 \
		|| { tail -20 $(@D)/chains.log; exit 1; }
	@tail -1 $(@D)/chains.log

# Builds and runs the bench in folder $1 on the netlists $2, with the defines $3.
define scan_simulate
	python3 tests/scan/scan.py cells --icg tests/scan/icg.v --out $1/extra_cells.v \
		--defined $(SCAN_LIBERTY) rtl/models/*.v $2 -- $2
	start=$$(date +%s); \
	verilator $(VERILATOR_FLAGS) $3 --Mdir $1/obj $(SCAN_LIBERTY) $1/extra_cells.v rtl/models/*.v $2 \
		tests/scan/scan_tb.sv > $1/verilator.log 2>&1 || { tail -30 $1/verilator.log; exit 1; }; \
	echo "bench built in $$(( $$(date +%s) - start )) s"
	start=$$(date +%s); \
	$1/obj/Vscan_tb +log=$1/shift.log > $1/run.log 2>&1 || { tail -30 $1/run.log; exit 1; }; \
	echo "shifted in $$(( $$(date +%s) - start )) s"
endef

# Chain numbering of the interface description (Clock, reset and test): each partition's twelve
# chains at 12N to 12N+11, then the top's own core_clk chains and its fabric_clk chain.
SCAN_PLAN_rob_vault = 0-11:core_clk
SCAN_PLAN_tanager_rob = 0-47:core_clk:partition 48-87:core_clk 88:fabric_clk

scan-sim-rob_vault: build/scan/rob_vault/chains.txt $(SCAN_LIBERTY)
	$(call scan_simulate,build/scan/rob_vault,build/scan/rob_vault/rob_vault.v,\
		+define+SCAN_CHAINS=$$(grep -c '^chain ' $<))
	python3 tests/scan/scan.py judge --chains $< --log build/scan/rob_vault/shift.log \
		--plan $(SCAN_PLAN_rob_vault) --report build/scan/rob_vault/report.txt

# The partitions are simulated as the partition's own netlist, the same for all four.
scan-sim-tanager_rob: build/scan/tanager_rob/chains.txt build/scan/rob_vault/chains.txt $(SCAN_LIBERTY)
	$(call scan_simulate,build/scan/tanager_rob,build/scan/tanager_rob/tanager_rob.v build/scan/rob_vault/rob_vault.v,\
		+define+SCAN_TOP +define+SCAN_CHAINS=$$(grep -c '^chain ' $<))
	python3 tests/scan/scan.py judge --chains $< --partition build/scan/rob_vault/chains.txt \
		--log build/scan/tanager_rob/shift.log --plan $(SCAN_PLAN_tanager_rob) \
		--report build/scan/tanager_rob/report.txt

# A copy of the partition's netlist with chain 3 one flop short and chain 7 tied low, which the
# check must refuse on exactly those two chains.
scan-sim-broken-rob_vault: build/scan/rob_vault/chains.txt $(SCAN_LIBERTY)
	@mkdir -p build/scan/rob_vault_broken
	python3 tests/scan/scan.py break --netlist build/scan/rob_vault/rob_vault.v \
		--order build/scan/rob_vault/order.txt --out build/scan/rob_vault_broken/rob_vault.v --skip 3 --tie 7
	$(call scan_simulate,build/scan/rob_vault_broken,build/scan/rob_vault_broken/rob_vault.v,\
		+define+SCAN_CHAINS=$$(grep -c '^chain ' $<))
	@if python3 tests/scan/scan.py judge --chains $< --log build/scan/rob_vault_broken/shift.log \
		--plan $(SCAN_PLAN_rob_vault) --report build/scan/rob_vault_broken/report.txt > /dev/null; then \
		cat build/scan/rob_vault_broken/report.txt; echo "the scan check passed a broken netlist"; exit 1; \
	fi
	@grep -E '^ +3 .*FAIL wrong length' build/scan/rob_vault_broken/report.txt \
		&& grep -E '^ +7 .*FAIL broken' build/scan/rob_vault_broken/report.txt \
		&& test $$(grep -c 'FAIL' build/scan/rob_vault_broken/report.txt) -eq 3 \
		|| { cat build/scan/rob_vault_broken/report.txt; echo "the scan check failed other than on chains 3 and 7"; exit 1; }
	@echo "the scan check refused the broken netlist, as it must"

# The top's last shift judged against a plan with the fabric_clk chain moved to bit 87, which the
# check must refuse on that chain alone.
scan-plan-broken-tanager_rob:
	@test -f build/scan/tanager_rob/report.txt || { echo "FAIL: run make scan-sim-tanager_rob first"; exit 1; }
	@if python3 tests/scan/scan.py judge --chains build/scan/tanager_rob/chains.txt \
		--partition build/scan/rob_vault/chains.txt --log build/scan/tanager_rob/shift.log \
		--plan 0-47:core_clk:partition 48-86:core_clk 87-88:fabric_clk > build/scan/tanager_rob/bad_plan.txt; then \
		echo "the scan check passed a chain of the wrong clock"; exit 1; \
	fi
	@grep -E '^ +87 .*FAIL clocked by core_clk, not fabric_clk' build/scan/tanager_rob/bad_plan.txt \
		&& test $$(grep -c 'FAIL' build/scan/tanager_rob/bad_plan.txt) -eq 2 \
		|| { cat build/scan/tanager_rob/bad_plan.txt; echo "the scan check failed other than on chain 87"; exit 1; }
	@echo "the scan check refused the moved fabric_clk chain, as it must"

# FOUR-STATE RESET SIMULATION
XPROP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_FILES = tests/scan/icg.v rtl/models/*.v $(XPROP_RTL) tests/xprop/xprop_tb.sv
XPROP_RESETS = core fabric both

# Runs the bench in folder $1 on the files $2, once for each reset.
define xprop_simulate
	@mkdir -p $1
	iverilog -g2012 -o $1/xprop.vvp -s xprop_tb $2 > $1/iverilog.log 2>&1 || { cat $1/iverilog.log; exit 1; }
	@for reset in $(XPROP_RESETS); do \
		vvp -n $1/xprop.vvp +reset=$$reset > $1/$$reset.log 2>&1 \
			|| { tail -20 $1/$$reset.log; echo "FAIL the $$reset run stopped"; exit 1; }; \
		grep -q -E '^(PASS|FAIL) ' $1/$$reset.log || { tail -20 $1/$$reset.log; echo "FAIL the $$reset run gave no verdict"; exit 1; }; \
	done
endef

xprop:
	$(call xprop_simulate,build/xprop,$(XPROP_FILES))
	@for reset in $(XPROP_RESETS); do \
		grep -E '^(control|[a-z].* (known|FAIL)|PASS|FAIL)' build/xprop/$$reset.log; echo; \
	done
	@! grep -q '^FAIL' $(foreach reset,$(XPROP_RESETS),build/xprop/$(reset).log)

# A copy of flop_fifo.v whose count has no reset, which leaves every tag valid X.
xprop-broken:
	@mkdir -p build/xprop/broken
	sed -e '/^ *count *<= {COUNT_WIDTH{1.b0}};/d' rtl/flop_fifo.v > build/xprop/broken/flop_fifo.v
	@! cmp -s rtl/flop_fifo.v build/xprop/broken/flop_fifo.v || { echo "FAIL the count reset was not found in rtl/flop_fifo.v"; exit 1; }
	$(call xprop_simulate,build/xprop/broken,$(subst rtl/flop_fifo.v,build/xprop/broken/flop_fifo.v,$(XPROP_FILES)))
	@grep -E '^tag[0-3]_valid +FAIL' build/xprop/broken/both.log \
		|| { grep -E '^[a-z].* (known|FAIL)' build/xprop/broken/both.log; echo "the X check passed a FIFO count without reset"; exit 1; }
	@echo "the X check refused the FIFO count without reset, as it must"

# FLAT TIMING
# The top linked with the four copies of the partition, each level's netlist written from its
# database. Final databases bring their own extraction. An earlier stage gets parasitics estimated
# from its global route or placement, and its figures are marked as estimates. One session for
# each corner and mode.
FLAT_DIR = build/flat
FLAT_CORNERS = SS FF
FLAT_MODES = func scan_shift
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
flat_final = $(filter final,$(call level_stage,$1))
flat_spef = $(if $(call flat_final,$1),build/$1/final.spef,$(FLAT_DIR)/$1.spef)
flat_basis = $(if $(and $(call flat_final,rob_vault),$(call flat_final,tanager_rob)),extracted (one SPEF a level \
	for both corners),estimate (tanager_rob $(TOP_STAGE) and rob_vault $(VAULT_STAGE)))
FLAT_CLOCK_TREE = $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_% 7_% 8_%,$(TOP_STAGE) $(VAULT_STAGE)),0,1)

flat_environment = FLAT_TOP_NETLIST=$(FLAT_DIR)/tanager_rob.v FLAT_VAULT_NETLIST=$(FLAT_DIR)/rob_vault.v \
	FLAT_TOP_SPEF=$(call flat_spef,tanager_rob) FLAT_VAULT_SPEF=$(call flat_spef,rob_vault) \
	FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_BASIS="$(strip $(flat_basis))"
STA = sta -no_init -no_splash -exit -threads $(NUM_THREADS)

$(FLAT_DIR)/%.v: tests/scan/chains.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(call level_db,$*) || { echo "FAIL: $(call level_db,$*) does not exist"; exit 1; }
	NETLIST_ONLY=1 SCAN_DB=$(call level_db,$*) SCAN_OUT=$(@D) \
		$(if $(call flat_final,$*),,ESTIMATE_SPEF=$(FLAT_DIR)/$*.spef) \
		$(OPENROAD) tests/scan/chains.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -h '^estimated' $(@D)/$*.log || true

$(FLAT_DIR)/%/groups.txt: $(FLAT_DIR)/rob_vault.v $(FLAT_DIR)/tanager_rob.v flow/flat_timing.tcl flow/port_groups.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/summary.txt $@
	start=$$(date +%s); \
	FLAT_CORNER=$(firstword $(subst _, ,$*)) FLAT_MODE=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	FLAT_OUT=$(@D) FLAT_SDC=constraints/tanager_rob.$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).sdc \
	$(flat_environment) $(STA) flow/flat_timing.tcl > $(@D)/sta.log 2>&1 \
		|| { tail -20 $(@D)/sta.log; exit 1; }; \
	grep -q '^FAIL' $(@D)/sta.log && { grep '^FAIL' $(@D)/sta.log; exit 1; }; \
	echo "$* timed in $$(( $$(date +%s) - start )) s"

# A session whose figures miss passes here, so that every session runs. The table then fails.
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/groups.txt)
	@{ printf "%-3s %-10s %9s %10s %9s %10s  %-4s  %s\n" corner mode setup_wns setup_tns hold_wns hold_tns \
		verdict parasitics; \
	   cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt); \
	   echo; \
	   printf "%-3s %-10s %-14s %9s %-9s %9s %-9s\n" corner mode group setup_ps copy hold_ps copy; \
	   cat $^; } > $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt
	@! grep -q '  FAIL  ' $(FLAT_DIR)/summary.txt || { echo "FAIL: flat timing misses"; exit 1; }
	@echo "flat timing: every session PASS"

# Three inputs that the flat run must refuse: a missing SPEF, a cell that links to nothing and a
# functional SDC with a clock port misspelt.
flat_refuse = log=$(FLAT_DIR)/bad/$(strip $2).log; \
	if $1 $(STA) flow/flat_timing.tcl > $$log 2>&1; then \
		tail -n 5 $$log; echo "the flat run passed $(strip $3)"; exit 1; \
	fi; \
	grep -q '^FAIL.*$(strip $4)' $$log || { tail -n 5 $$log; echo "the flat run failed $(strip $3) for another reason"; exit 1; }; \
	echo "refused $(strip $3): $$(grep -m1 '^FAIL' $$log | cut -c1-140)"

flat-timing-broken: $(FLAT_DIR)/rob_vault.v $(FLAT_DIR)/tanager_rob.v flow/flat_timing.tcl
	@rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad
	@$(call flat_refuse,FLAT_CORNER=SS FLAT_MODE=func FLAT_OUT=$(FLAT_DIR)/bad/spef \
		FLAT_SDC=constraints/tanager_rob.func.sdc $(flat_environment) FLAT_VAULT_SPEF=$(FLAT_DIR)/bad/missing.spef,\
		spef,a missing SPEF,missing.spef)
	sed -e '0,/^ *SDFHx1_ASAP7_75t_R /s// SDFHx9_ASAP7_75t_R /' $(FLAT_DIR)/rob_vault.v \
		> $(FLAT_DIR)/bad/rob_vault.v
	@! cmp -s $(FLAT_DIR)/rob_vault.v $(FLAT_DIR)/bad/rob_vault.v \
		|| { echo "FAIL no scan flop was found to rename in $(FLAT_DIR)/rob_vault.v"; exit 1; }
	@$(call flat_refuse,FLAT_CORNER=SS FLAT_MODE=func FLAT_OUT=$(FLAT_DIR)/bad/link \
		FLAT_SDC=constraints/tanager_rob.func.sdc $(flat_environment) FLAT_VAULT_NETLIST=$(FLAT_DIR)/bad/rob_vault.v,\
		link,an unknown cell,did not link)
	sed -e 's/get_ports {core_clk fabric_clk}/get_ports {core_clock fabric_clk}/' \
		constraints/tanager_rob.func.sdc > $(FLAT_DIR)/bad/tanager_rob.func.sdc
	@! cmp -s constraints/tanager_rob.func.sdc $(FLAT_DIR)/bad/tanager_rob.func.sdc \
		|| { echo "FAIL the clock ports were not found in constraints/tanager_rob.func.sdc"; exit 1; }
	@$(call flat_refuse,FLAT_CORNER=SS FLAT_MODE=func FLAT_OUT=$(FLAT_DIR)/bad/sdc \
		FLAT_SDC=$(FLAT_DIR)/bad/tanager_rob.func.sdc $(flat_environment),\
		sdc,an SDC with a misspelt port,core_clock)
	@echo "the flat run refused all three, as it must"

# STAGING OCCUPANCY
# The RTL bench with a probe bound into the top, on the staging test. A file in STAGING_RTL
# replaces the file of the same name in rtl/, so that an older copy can be put to the same test.
STAGING_RTL ?= rtl
STAGING_TEST ?= +test=staging
STAGING_DIR = build/staging/$(notdir $(STAGING_RTL))
STAGING_DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGING_FILES = tests/scan/icg.v rtl/models/*.v \
	$(foreach file,$(STAGING_DESIGN),$(firstword $(wildcard $(STAGING_RTL)/$(notdir $(file))) $(file))) \
	model/reference.sv tb/tanager_rob_tb.sv tests/staging/staging_probe.sv

.PHONY: staging-probe
staging-probe:
	@mkdir -p $(STAGING_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps --top-module tanager_rob_tb -j $(NUM_THREADS) \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
		--Mdir $(STAGING_DIR)/obj $(STAGING_FILES) > $(STAGING_DIR)/verilator.log 2>&1 \
		|| { tail -30 $(STAGING_DIR)/verilator.log; exit 1; }
	@$(STAGING_DIR)/obj/Vtanager_rob_tb $(STAGING_TEST) > $(STAGING_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^(staging|BENCH)' $(STAGING_DIR)/run.log; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(STAGING_DIR)/run.log || ! grep -q '^BENCH PASS' $(STAGING_DIR)/run.log \
		|| ! grep -q '^staging highest occupancy' $(STAGING_DIR)/run.log; then \
		[ $$status -eq 0 ] || tail -5 $(STAGING_DIR)/run.log; echo "FAIL the staging probe run on $(STAGING_RTL)"; exit 1; \
	fi
