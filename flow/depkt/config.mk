# Block top, ORFS settings

export DESIGN_NAME = depkt
export PLATFORM = ihp-sg13g2

# Sources, with the channel partition kept as a black box
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lib/depkt_pkg.sv \
  $(filter-out %/depkt_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv))) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/channel/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = depkt_channel
export SDC_FILE ?= $(PROJECT_DIR)/constraints/depkt.sdc

# Corners. The partition's sources read the memories, so their views are
# loaded for elaboration even though the partition stays a black box.
LINE_BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
COVERAGE = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(LINE_BANK)_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/$(COVERAGE)_slow_1p08V_125C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/$(LINE_BANK)_fast_1p32V_m55C.lib \
  $(PLATFORM_DIR)/lib/$(COVERAGE)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The flow SDC reads its clocks from another file, so ABC gets the core period here.
export ABC_CLOCK_PERIOD_IN_PS = 8333
# Flat, because the hierarchy pass needs an area for every module and the
# partition has none until its abstract exists
export SYNTH_HIERARCHICAL = 0
# ABC maps for speed here. With its area script the loss counters' 32-bit
# compare and counters became ripple chains of over 30 gates, which missed
# the slow corner by up to 0.97 ns in run rebuild; speed mapping cut their
# unloaded delay by 0.6 to 0.9 ns, with 2.7% less cell area.
export ABC_AREA = 0
