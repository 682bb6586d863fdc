BUILD ?= build
THREADS ?= 8
SYNTH_MK ?= flow/synth.mk

BTE := $(BUILD)/bte
STAMP := $(BTE)/stamps

# views read by the openroad stages
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export FUNC_SDC := constraints/bte_func.sdc
CONSTRAINTS = $(wildcard constraints/*.sdc)
export BTE_BUILD := $(BTE)
export THREADS
# pictures from openroad without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: synth floorplan pdn place FORCE
.DELETE_ON_ERROR:

synth: $(BTE)/1_synth.v
floorplan: $(BTE)/2_floorplan.odb
pdn: $(BTE)/3_pdn.odb
place: $(BTE)/4_place.odb

# A stage reruns when the content of one of its inputs or settings changes, whatever the file dates say.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new && echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

OPENROAD := openroad -no_init -threads $(THREADS) -exit

SYNTH_INPUTS = $(SYNTH_MK) $(wildcard rtl/*.sv flow/synth_*.tcl constraints/*.sdc)
ORFS_DIRS = WORK_HOME=$(abspath $(BTE))/orfs RESULTS_DIR=$(abspath $(BTE)) \
  LOG_DIR=$(abspath $(BTE))/logs REPORTS_DIR=$(abspath $(BTE))/reports OBJECTS_DIR=$(abspath $(BTE))/objects

$(STAMP)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),threads=$(THREADS))

# the netlist is written from the flow's database, after its own buffer removal
$(BTE)/1_synth.v: $(STAMP)/synth
	rm -f $(BTE)/1_*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(SYNTH_MK)) $(ORFS_DIRS) NUM_CORES=$(THREADS) synth
	echo "write_verilog $@" | $(OPENROAD) -db $(BTE)/1_synth.odb

$(STAMP)/floorplan: $(BTE)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/floorplan.tcl flow/scan_replace.tcl $(CONSTRAINTS),threads=$(THREADS))

$(BTE)/2_floorplan.odb: $(STAMP)/floorplan
	@mkdir -p $(BTE)/logs $(BTE)/reports
	$(OPENROAD) -log $(BTE)/logs/2_floorplan.log flow/floorplan.tcl

$(STAMP)/pdn: $(BTE)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/pdn.tcl,threads=$(THREADS))

$(BTE)/3_pdn.odb: $(STAMP)/pdn
	$(OPENROAD) -log $(BTE)/logs/3_pdn.log flow/pdn.tcl

$(STAMP)/place: $(BTE)/3_pdn.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/place.tcl flow/place_regions.tcl flow/scan_stitch.tcl $(CONSTRAINTS),threads=$(THREADS))

$(BTE)/4_place.odb: $(STAMP)/place
	$(OPENROAD) -log $(BTE)/logs/4_place.log flow/place.tcl

.PHONY: reset cts repair test_hold global_route detail_route eco gds
reset: $(BTE)/4_reset.odb
cts: $(BTE)/5_1_cts.odb
repair: $(BTE)/5_cts.odb
test_hold: $(BTE)/5_test.odb
global_route: $(BTE)/6_1_grt.odb
detail_route: $(BTE)/6_2_route.odb
eco: $(BTE)/6_final.odb
gds: $(BTE)/6_final.gds

LOAD = flow/load.tcl $(CONSTRAINTS)

# the stage reads the constraints of every mode itself, not through load.tcl
$(STAMP)/reset: $(BTE)/4_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/reset_tree.tcl $(CONSTRAINTS),threads=$(THREADS))

$(BTE)/4_reset.odb: $(STAMP)/reset
	$(OPENROAD) -log $(BTE)/logs/4_reset.log flow/reset_tree.tcl

$(STAMP)/cts: $(BTE)/4_reset.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/cts.tcl flow/clock_match.tcl $(LOAD),threads=$(THREADS))

$(BTE)/5_1_cts.odb: $(STAMP)/cts
	$(OPENROAD) -log $(BTE)/logs/5_1_cts.log flow/cts.tcl

$(STAMP)/repair: $(BTE)/5_1_cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/cts_repair.tcl $(LOAD),threads=$(THREADS))

$(BTE)/5_cts.odb: $(STAMP)/repair
	$(OPENROAD) -log $(BTE)/logs/5_2_repair.log flow/cts_repair.tcl

$(STAMP)/test_hold: $(BTE)/5_cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/test_hold.tcl $(LOAD),threads=$(THREADS))

$(BTE)/5_test.odb: $(STAMP)/test_hold
	$(OPENROAD) -log $(BTE)/logs/5_3_test.log flow/test_hold.tcl

$(STAMP)/global_route: $(BTE)/5_test.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/global_route.tcl flow/clock_match.tcl flow/global_repair.tcl $(LOAD),threads=$(THREADS))

# two sessions: global route and clock matching, then repair from the written database
$(BTE)/6_1_grt.odb: $(STAMP)/global_route
	$(OPENROAD) -log $(BTE)/logs/6_1_grt.log flow/global_route.tcl
	$(OPENROAD) -log $(BTE)/logs/6_1_repair.log flow/global_repair.tcl

$(STAMP)/detail_route: $(BTE)/6_1_grt.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/detail_route.tcl $(LOAD),threads=$(THREADS))

$(BTE)/6_2_route.odb: $(STAMP)/detail_route
	$(OPENROAD) -log $(BTE)/logs/6_2_route.log flow/detail_route.tcl

$(STAMP)/eco: $(BTE)/6_2_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/eco.tcl flow/clock_match.tcl flow/finish.tcl scripts/eco_verdict.py $(LOAD),threads=$(THREADS))

# ECO rounds on the routed database. Each round repairs on the sign-off's parasitics of the round before, and the
# rounds stop once the sign-off's electrical and slack checks pass on the latest database, or after four. The first
# round also matches the clock tree's ladders, which moves setup and hold on whole subtrees, so three rounds are left
# for the repair. The verdict of those sign-off runs is not the stage's concern, only their parasitics and items.
ECO_ROUNDS := 1 2 3 4
$(BTE)/6_final.odb: $(STAMP)/eco
	rm -rf $(BTE)/eco_round_* $(BTE)/6_3_eco_*.odb
	input=6_2_route; \
	for round in $(ECO_ROUNDS); do \
	  signoff run signoff/bte.toml -D layout=$$input --only parasitics,electrical,slack -j $(THREADS) \
	    --out $(BTE)/eco_round_$$round > $(BTE)/logs/6_3_eco_$$round.signoff.log 2>&1; \
	  test -s $(BTE)/eco_round_$$round/parasitics/slow_1p08V_125C.spef -a -s $(BTE)/eco_round_$$round/parasitics/fast_1p32V_m40C.spef || exit 1; \
	  if [ $$round -gt 1 ] && python3 scripts/eco_verdict.py $(BTE)/eco_round_$$round/report.json; then break; fi; \
	  ECO_INPUT=$$input ECO_OUTPUT=6_3_eco_$$round ECO_ROUND=$$round ECO_PARASITICS=$(BTE)/eco_round_$$round/parasitics \
	    $(OPENROAD) -log $(BTE)/logs/6_3_eco_$$round.log flow/eco.tcl || exit 1; \
	  input=6_3_eco_$$round; \
	done; \
	echo "eco: final database from $$input"; \
	cp $(BTE)/$$input.odb $@
	$(OPENROAD) -log $(BTE)/logs/6_4_finish.log flow/finish.tcl

# The layer file names its LEFs relative to the DEF's folder, or the GDS loses its vias with only a warning.
GDS_INPUTS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

# The SRAMs' bit-cell kit has cells that are empty by design.
GDS_EMPTY_CELLS = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BTE)/6_final.gds: $(BTE)/6_final.odb
	@mkdir -p $(BTE)/objects
	cp $(TECH_LEF) $(BTE)/objects/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BTE)/objects/klayout.lyt --lef-files $(BTE)/objects/klayout_tech.lef $(CELL_LEF) $(MACRO_LEFS) \
	  --reference-dir $(BTE) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=bte -rd in_def=$(BTE)/6_final.def -rd in_files="$(GDS_INPUTS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BTE)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BTE)/logs/6_3_gds.log
	@if grep -q "ERROR\|WARN.*[Vv]ia" $(BTE)/logs/6_3_gds.log; then rm -f $@; echo "gds: errors or via warnings in 6_3_gds.log"; exit 1; fi
include flow/views.mk
include flow/revision.mk
include flow/paths.mk
