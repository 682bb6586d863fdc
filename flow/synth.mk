PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = bte
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  bte_clock_gate.sv \
  bte_sync.sv \
  bte_reset_sync.sv \
  bte_sram_256x64.sv \
  bte_sram_256x48.sv \
  bte_sram_256x16.sv \
  bte_sram_64x64.sv \
  bte_passthrough.sv \
  bte_pilot_in.sv \
  bte_correlator.sv \
  bte_beam_banks.sv \
  bte_monopulse.sv \
  bte_angle_loop.sv \
  bte_capture.sv \
  bte_lms.sv \
  bte_tap_sender.sv \
  bte_regs.sv \
  bte_apb.sv \
  bte.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/bte_func.sdc

# sram macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# mapping
# The flops are held to sg13g2_dfrbp_1, so that each one swaps for sg13g2_sdfrbp_1 at scan insertion.
export DONT_USE_CELLS = \
  sg13g2_dfrbpq_1 \
  sg13g2_dfrbpq_2 \
  sg13g2_sdfrbp_2 \
  sg13g2_sdfrbpq_1 \
  sg13g2_sdfrbpq_2 \
  sg13g2_sdfbbp_1
# The area script of ABC maps for delay. Yosys's own quick ABC pass, which runs first by default, turns the prefix
# adders back into ripple chains, so it is skipped.
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

# slang reads the SystemVerilog that Yosys's own parser rejects (a concatenation after return)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_clock_gate.tcl
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/synth_unbuffer.tcl
