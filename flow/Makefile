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
	$(call stamp,$(filter-out FORCE,$^) flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINTS),threads=$(THREADS))

$(BTE)/4_place.odb: $(STAMP)/place
	$(OPENROAD) -log $(BTE)/logs/4_place.log flow/place.tcl
