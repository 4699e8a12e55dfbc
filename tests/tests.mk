NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: FORCE scan-sim-rob_vault scan-sim-tanager_rob scan-sim-broken-rob_vault xprop xprop-broken \
	flat-timing flat-timing-broken

FORCE:

# DATABASES
# Each check reads a level's routed database once it exists, else its placed one. CHECK_STAGE
# names a stage for both levels (8_dpl, final).
CHECK_STAGE ?=
level_db = build/$1/$(or $(CHECK_STAGE),$(if $(wildcard build/$1/final.odb),final,8_dpl)).odb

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

scan-sim-rob_vault: build/scan/rob_vault/chains.txt $(SCAN_LIBERTY)
	$(call scan_simulate,build/scan/rob_vault,build/scan/rob_vault/rob_vault.v,\
		+define+SCAN_CHAINS=$$(grep -c '^chain ' $<))
	python3 tests/scan/scan.py judge --chains $< --log build/scan/rob_vault/shift.log \
		--report build/scan/rob_vault/report.txt

# The partitions are simulated as the partition's own netlist, the same for all four.
scan-sim-tanager_rob: build/scan/tanager_rob/chains.txt build/scan/rob_vault/chains.txt $(SCAN_LIBERTY)
	$(call scan_simulate,build/scan/tanager_rob,build/scan/tanager_rob/tanager_rob.v build/scan/rob_vault/rob_vault.v,\
		+define+SCAN_TOP +define+SCAN_CHAINS=$$(grep -c '^chain ' $<))
	python3 tests/scan/scan.py judge --chains $< --partition build/scan/rob_vault/chains.txt \
		--log build/scan/tanager_rob/shift.log --report build/scan/tanager_rob/report.txt

# A copy of the partition's netlist with chain 3 one flop short and chain 7 tied low, which the
# check must refuse on exactly those two chains.
scan-sim-broken-rob_vault: build/scan/rob_vault/chains.txt $(SCAN_LIBERTY)
	@mkdir -p build/scan/rob_vault_broken
	python3 tests/scan/scan.py break --netlist build/scan/rob_vault/rob_vault.v \
		--order build/scan/rob_vault/order.txt --out build/scan/rob_vault_broken/rob_vault.v --skip 3 --tie 7
	$(call scan_simulate,build/scan/rob_vault_broken,build/scan/rob_vault_broken/rob_vault.v,\
		+define+SCAN_CHAINS=$$(grep -c '^chain ' $<))
	@if python3 tests/scan/scan.py judge --chains $< --log build/scan/rob_vault_broken/shift.log \
		--report build/scan/rob_vault_broken/report.txt > /dev/null; then \
		cat build/scan/rob_vault_broken/report.txt; echo "the scan check passed a broken netlist"; exit 1; \
	fi
	@grep -E '^ +3 .*FAIL wrong length' build/scan/rob_vault_broken/report.txt \
		&& grep -E '^ +7 .*FAIL broken' build/scan/rob_vault_broken/report.txt \
		&& test $$(grep -c 'FAIL' build/scan/rob_vault_broken/report.txt) -eq 3 \
		|| { cat build/scan/rob_vault_broken/report.txt; echo "the scan check failed other than on chains 3 and 7"; exit 1; }
	@echo "the scan check refused the broken netlist, as it must"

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
# The top and the four copies of the partition from their databases. Once both levels are
# routed, the clocks are propagated and sign-off's parasitics are read where they exist. One
# session for each corner and mode.
FLAT_DIR = build/flat
FLAT_CORNERS = SS FF
FLAT_MODES = func scan_shift
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
flat_spef = build/signoff/$1/parasitics/$2.spef
flat_routed = $(and $(findstring final,$(call level_db,rob_vault)),$(findstring final,$(call level_db,tanager_rob)))

$(FLAT_DIR)/%.v: tests/scan/chains.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(call level_db,$*) || { echo "FAIL: $(call level_db,$*) does not exist"; exit 1; }
	NETLIST_ONLY=1 SCAN_DB=$(call level_db,$*) SCAN_OUT=$(@D) $(OPENROAD) tests/scan/chains.tcl \
		> $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(FLAT_DIR)/%/groups.txt: $(FLAT_DIR)/rob_vault.v $(FLAT_DIR)/tanager_rob.v flow/flat_timing.tcl FORCE
	@mkdir -p $(@D)
	start=$$(date +%s); \
	FLAT_CORNER=$(firstword $(subst _, ,$*)) FLAT_MODE=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	FLAT_DIR=$(FLAT_DIR) FLAT_CLOCK_TREE=$(if $(flat_routed),1,0) \
	FLAT_TOP_SPEF=$(if $(flat_routed),$(call flat_spef,tanager_rob,$(firstword $(subst _, ,$*)))) \
	FLAT_VAULT_SPEF=$(if $(flat_routed),$(call flat_spef,rob_vault,$(firstword $(subst _, ,$*)))) \
		sta -no_init -no_splash -exit -threads $(NUM_THREADS) flow/flat_timing.tcl > $(@D)/sta.log 2>&1 \
		|| { tail -20 $(@D)/sta.log; exit 1; }; \
	grep -q '^FAIL' $(@D)/sta.log && { grep '^FAIL' $(@D)/sta.log; exit 1; }; \
	echo "$* timed in $$(( $$(date +%s) - start )) s"

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/groups.txt)
	@cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)
	@echo
	@printf "%-3s %-10s %-14s %-9s %9s %9s\n" corner mode group copy setup_ps hold_ps
	@cat $^

# The functional SDC with a clock port misspelt, which the flat run must refuse.
flat-timing-broken: $(FLAT_DIR)/rob_vault.v $(FLAT_DIR)/tanager_rob.v flow/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)/bad
	ln -sf ../rob_vault.v ../tanager_rob.v $(FLAT_DIR)/bad/
	sed -e 's/get_ports {core_clk fabric_clk}/get_ports {core_clock fabric_clk}/' \
		constraints/tanager_rob.func.sdc > $(FLAT_DIR)/bad/tanager_rob.func.sdc
	@! cmp -s constraints/tanager_rob.func.sdc $(FLAT_DIR)/bad/tanager_rob.func.sdc \
		|| { echo "FAIL the clock ports were not found in constraints/tanager_rob.func.sdc"; exit 1; }
	@if FLAT_CORNER=SS FLAT_MODE=func FLAT_DIR=$(FLAT_DIR)/bad FLAT_CLOCK_TREE=0 \
		FLAT_SDC=$(FLAT_DIR)/bad/tanager_rob.func.sdc FLAT_TOP_SPEF= FLAT_VAULT_SPEF= \
		sta -no_init -no_splash -exit -threads $(NUM_THREADS) flow/flat_timing.tcl > $(FLAT_DIR)/bad/sta.log 2>&1; then \
		tail -5 $(FLAT_DIR)/bad/sta.log; echo "the flat run passed an SDC with a misspelt port"; exit 1; \
	fi
	@grep -m1 '^FAIL' $(FLAT_DIR)/bad/sta.log | cut -c1-160 \
		&& grep -q core_clock $(FLAT_DIR)/bad/sta.log \
		|| { tail -5 $(FLAT_DIR)/bad/sta.log; echo "the flat run failed for another reason"; exit 1; }
	@echo "the flat run refused the misspelt port, as it must"
