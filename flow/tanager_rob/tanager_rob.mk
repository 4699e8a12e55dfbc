# PARTITION ABSTRACT
# The top starts from the placed partition. Its LEF and each corner's Liberty are written in
# separate sessions, so that no view mixes corners. The flow reads SS, and sign-off all three.
ABSTRACT_SOURCE ?= build/rob_vault/8_dpl.odb
ABSTRACT_DIR = build/tanager_rob/abstract
ABSTRACT_SCRIPT = flow/kit.tcl flow/rob_vault/settings.tcl flow/tanager_rob/abstract.tcl
ABSTRACT_VIEWS = $(ABSTRACT_DIR)/rob_vault.lef $(ABSTRACT_DIR)/rob_vault_placed_SS.lib \
	$(ABSTRACT_DIR)/rob_vault_placed_TT.lib $(ABSTRACT_DIR)/rob_vault_placed_FF.lib
export ABSTRACT_SOURCE

.PRECIOUS: $(ABSTRACT_VIEWS)

$(ABSTRACT_DIR)/rob_vault.lef: $(ABSTRACT_SOURCE) $(ABSTRACT_SCRIPT) FORCE
	$(call run_stage,tanager_rob,0_abstract_lef,ABSTRACT_VIEW=lef $(OPENROAD) flow/tanager_rob/abstract.tcl)

$(ABSTRACT_DIR)/rob_vault_placed_%.lib: $(ABSTRACT_SOURCE) $(ABSTRACT_SCRIPT) constraints/rob_vault.func.sdc FORCE
	$(call run_stage,tanager_rob,0_abstract_$*,ABSTRACT_VIEW=$* $(OPENROAD) flow/tanager_rob/abstract.tcl)

# Synthesis reads the slow view for the black box, and every later stage reads it with the LEF.
build/tanager_rob/1_synth.v: $(ABSTRACT_DIR)/rob_vault_placed_SS.lib
build/tanager_rob/2_floorplan.odb build/tanager_rob/3_pdn.odb build/tanager_rob/4_tap.odb \
build/tanager_rob/5_scan.odb build/tanager_rob/6_gpl.odb build/tanager_rob/7_repair.odb \
build/tanager_rob/8_dpl.odb: $(ABSTRACT_DIR)/rob_vault.lef $(ABSTRACT_DIR)/rob_vault_placed_SS.lib

# TOP TARGETS
.PHONY: tanager_rob-abstract tanager_rob-picture
tanager_rob-abstract: $(ABSTRACT_VIEWS) ; @:

# A small picture of the placement, cells coloured by unit, for the run record.
tanager_rob-picture: build/tanager_rob/8_dpl.odb flow/tanager_rob/picture.tcl flow/tanager_rob/picture.py
	PICTURE_ODB=$< PICTURE_DUMP=build/tanager_rob/reports/8_dpl/placement.txt $(OPENROAD) flow/tanager_rob/picture.tcl
	@mkdir -p runs
	python3 flow/tanager_rob/picture.py build/tanager_rob/reports/8_dpl/placement.txt runs/tanager_rob_place.png 1600
