# Physical flow rules

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export PROJECT_DIR

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_THREADS ?= 8
FLOW_BUILD ?= $(PROJECT_DIR)/build
OPENROAD ?= openroad

CHANNEL_DIR = $(FLOW_BUILD)/depkt_channel
CHANNEL_SDC ?= $(PROJECT_DIR)/constraints/depkt_channel.sdc
# The flow SDC sources the partition's other constraint files
CHANNEL_SDC_FILES = $(CHANNEL_SDC) $(filter-out $(CHANNEL_SDC),$(wildcard $(PROJECT_DIR)/constraints/depkt_channel_*.sdc))
CHANNEL_ORFS = $(CHANNEL_DIR)/orfs/results/ihp-sg13g2/depkt_channel/base
CHANNEL_NETLIST = $(CHANNEL_DIR)/synth/depkt_channel.v
CHANNEL_RTL = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv $(PROJECT_DIR)/rtl/channel/*.sv))
CHANNEL_STAGE_ENV = FLOW_SETTINGS=$(FLOW_DIR)/depkt_channel/settings.tcl \
  STAGE_DIR=$(CHANNEL_DIR) SDC_FILE=$(CHANNEL_SDC) FLOW_SCRIPTS=$(FLOW_DIR)/scripts

.PHONY: FORCE
FORCE:

# Record a stage's input hash, and touch the record only when the hash
# changes, so that make redoes a stage on new content and never on a new date.
define input_hash
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).inputs
	@sha256sum < $(1).inputs > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Synthesis
$(CHANNEL_DIR)/synth.sha256: FORCE
	$(call input_hash,$@,$(CHANNEL_RTL) $(FLOW_DIR)/depkt_channel/config.mk $(CHANNEL_SDC_FILES))

$(CHANNEL_NETLIST): $(CHANNEL_DIR)/synth.sha256
	@echo "flow: synthesizing depkt_channel"
	rm -rf $(CHANNEL_ORFS) && mkdir -p $(dir $@)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/depkt_channel/config.mk \
	  WORK_HOME=$(CHANNEL_DIR)/orfs NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(CHANNEL_SDC) \
	  $(CHANNEL_ORFS)/1_2_yosys.v
	cp $(CHANNEL_DIR)/orfs/reports/ihp-sg13g2/depkt_channel/base/synth_stat.txt $(CHANNEL_DIR)/synth/
	cp $(CHANNEL_ORFS)/1_2_yosys.v $@

# Block top synthesis, with the partition as a black box
TOP_DIR = $(FLOW_BUILD)/depkt
TOP_SDC ?= $(PROJECT_DIR)/constraints/depkt.sdc
TOP_SDC_FILES = $(TOP_SDC) $(filter-out $(TOP_SDC),$(wildcard $(PROJECT_DIR)/constraints/depkt_*.sdc))
TOP_ORFS = $(TOP_DIR)/orfs/results/ihp-sg13g2/depkt/base
TOP_NETLIST = $(TOP_DIR)/synth/depkt.v
TOP_RTL = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv $(PROJECT_DIR)/rtl/channel/*.sv $(PROJECT_DIR)/rtl/top/*.sv))

$(TOP_DIR)/synth.sha256: FORCE
	$(call input_hash,$@,$(TOP_RTL) $(FLOW_DIR)/depkt/config.mk $(TOP_SDC_FILES))

$(TOP_NETLIST): $(TOP_DIR)/synth.sha256
	@echo "flow: synthesizing depkt"
	rm -rf $(TOP_ORFS) && mkdir -p $(dir $@)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/depkt/config.mk \
	  WORK_HOME=$(TOP_DIR)/orfs NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(TOP_SDC) \
	  $(TOP_ORFS)/1_2_yosys.v
	cp $(TOP_DIR)/orfs/reports/ihp-sg13g2/depkt/base/synth_stat.txt $(TOP_DIR)/synth/
	cp $(TOP_ORFS)/1_2_yosys.v $@

.PHONY: depkt-synth
depkt-synth: $(TOP_NETLIST)

# Memory Liberty copies with A_DOUT's capacitance limit in the library's unit
CHANNEL_MEMORY_LIBS = $(foreach memory,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(CHANNEL_DIR)/lib/$(memory)_$(corner).lib))

$(CHANNEL_DIR)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@.partial
	grep -q 'max_capacitance : 0.064' $@.partial
	mv $@.partial $@

# OpenROAD stages, each reading the database of the stage before it
CHANNEL_STAGES = floorplan macros pins scan pdn place global_route
channel_previous_floorplan = synth
channel_previous_macros = floorplan
channel_previous_pins = macros
channel_previous_scan = pins
channel_previous_pdn = scan
channel_previous_place = pdn
channel_previous_global_route = place
channel_output_synth = $(CHANNEL_NETLIST)
channel_extra_place = $(FLOW_DIR)/scripts/crossings.tcl $(FLOW_DIR)/scripts/timing_report.tcl
channel_extra_global_route = $(FLOW_DIR)/scripts/timing_report.tcl
$(foreach stage,$(CHANNEL_STAGES),$(eval channel_output_$(stage) = $(CHANNEL_DIR)/$(stage).odb))

define channel_stage
$(CHANNEL_DIR)/$(1).sha256: $(CHANNEL_DIR)/$(channel_previous_$(1)).sha256 $(CHANNEL_MEMORY_LIBS) FORCE
	$$(call input_hash,$$@,$$< $(FLOW_DIR)/scripts/$(1).tcl $(FLOW_DIR)/scripts/common.tcl \
	  $(FLOW_DIR)/depkt_channel/settings.tcl $(CHANNEL_SDC_FILES) $(CHANNEL_MEMORY_LIBS) \
	  $(channel_extra_$(1)))

$(CHANNEL_DIR)/$(1).odb: $(CHANNEL_DIR)/$(1).sha256 | $(channel_output_$(channel_previous_$(1)))
	@echo "flow: depkt_channel $(1)"
	@mkdir -p $(CHANNEL_DIR)/logs $(CHANNEL_DIR)/reports
	$(CHANNEL_STAGE_ENV) bash -o pipefail -c '$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(FLOW_DIR)/scripts/$(1).tcl 2>&1 | tee $(CHANNEL_DIR)/logs/$(1).log'

.PHONY: depkt_channel-$(1)
depkt_channel-$(1): $(CHANNEL_DIR)/$(1).odb
endef
$(foreach stage,$(CHANNEL_STAGES),$(eval $(call channel_stage,$(stage))))

.PHONY: depkt_channel-synth
depkt_channel-synth: $(CHANNEL_NETLIST)

# Layout picture of the placed partition
.PHONY: depkt_channel-picture
depkt_channel-picture: $(CHANNEL_DIR)/place.odb
	$(CHANNEL_STAGE_ENV) PICTURE_STAGE=place PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  PICTURE_FILE=$(PROJECT_DIR)/runs/depkt_channel_place.png \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl

# Floorplan and scan check of the placed partition
.PHONY: check-floorplan
check-floorplan: $(CHANNEL_DIR)/place.odb
	$(CHANNEL_STAGE_ENV) CHECK_DB=$< $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl
