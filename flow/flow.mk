# Physical flow rules

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export PROJECT_DIR

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# Every stage runs on this many threads. A layout repeats exactly only at
# the same count.
FLOW_THREADS ?= 7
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
# Synthesis takes its clock period from config.mk, so of the constraints
# only the clocks file is an input
$(CHANNEL_DIR)/synth.sha256: FORCE
	$(call input_hash,$@,$(CHANNEL_RTL) $(FLOW_DIR)/depkt_channel/config.mk $(PROJECT_DIR)/constraints/depkt_channel_clocks.sdc)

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
	$(call input_hash,$@,$(TOP_RTL) $(FLOW_DIR)/depkt/config.mk $(PROJECT_DIR)/constraints/depkt_clocks.sdc)

$(TOP_NETLIST): $(TOP_DIR)/synth.sha256
	@echo "flow: synthesizing depkt"
	rm -rf $(TOP_ORFS) && mkdir -p $(dir $@)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/depkt/config.mk \
	  WORK_HOME=$(TOP_DIR)/orfs NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(TOP_SDC) \
	  $(TOP_ORFS)/1_2_yosys.v
	cp $(TOP_DIR)/orfs/reports/ihp-sg13g2/depkt/base/synth_stat.txt $(TOP_DIR)/synth/
	# Yosys writes the partition's default WQ_DEPTH (12) on each black box
	# instance, which OpenSTA's reader cannot parse; drop it, and stop on any
	# other value
	perl -0pe "s/depkt_channel #\(\s*\.WQ_DEPTH\(32'b0*1100\)\s*\)/depkt_channel/g" \
	  $(TOP_ORFS)/1_2_yosys.v > $@.partial
	! grep -q 'depkt_channel #' $@.partial
	mv $@.partial $@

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
CHANNEL_STAGES = floorplan macros pins scan pdn place cts global_route route eco final
channel_previous_floorplan = synth
channel_previous_macros = floorplan
channel_previous_pins = macros
channel_previous_scan = pins
channel_previous_pdn = scan
channel_previous_place = pdn
channel_previous_cts = place
channel_previous_global_route = cts
channel_previous_route = global_route
channel_previous_eco = route
channel_previous_final = eco
channel_output_synth = $(CHANNEL_NETLIST)
channel_extra_place = $(FLOW_DIR)/scripts/crossings.tcl $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/stitch.tcl \
  $(FLOW_DIR)/scripts/tie_sharing.tcl
# The clock tree stage also runs a first tree through global and detailed
# routing, and extracts it, to balance its own tree on the routed arrivals
CLOCK_CALIBRATION_SCRIPTS = $(FLOW_DIR)/scripts/clock_corrections.tcl $(FLOW_DIR)/scripts/clock_calibration.tcl \
  $(FLOW_DIR)/scripts/route.tcl $(FLOW_DIR)/scripts/antennas.tcl
channel_extra_cts = $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/clock_common.tcl $(FLOW_DIR)/scripts/clock_sides.tcl \
  $(FLOW_DIR)/scripts/global_route.tcl $(CLOCK_CALIBRATION_SCRIPTS)
channel_extra_global_route = $(FLOW_DIR)/scripts/timing_report.tcl
channel_extra_route = $(FLOW_DIR)/scripts/antennas.tcl
channel_extra_eco = $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/antennas.tcl $(FLOW_DIR)/scripts/open_nets.tcl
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

# Layout picture of the routed partition
.PHONY: depkt_channel-picture
depkt_channel-picture: $(CHANNEL_DIR)/final.odb
	$(CHANNEL_STAGE_ENV) PICTURE_STAGE=final PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  PICTURE_FILE=$(PROJECT_DIR)/runs/depkt_channel_final.png \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl

# Floorplan and scan check of the placed partition
.PHONY: check-floorplan
check-floorplan: $(CHANNEL_DIR)/place.odb
	$(CHANNEL_STAGE_ENV) CHECK_DB=$< $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Block top: partition views, floorplan, placement and global route
TOP_STAGE_ENV = FLOW_SETTINGS=$(FLOW_DIR)/depkt/settings.tcl STAGE_DIR=$(TOP_DIR) \
  SDC_FILE=$(TOP_SDC) FLOW_SCRIPTS=$(FLOW_DIR)/scripts CHANNEL_DIR=$(CHANNEL_DIR) PROJECT_DIR=$(PROJECT_DIR)
VIEW_DIR = $(CHANNEL_DIR)/abstract
VIEW_CORNERS = slow typ fast
CHANNEL_VIEWS = $(VIEW_DIR)/depkt_channel.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/depkt_channel_$(corner).lib)
VIEW_MEMORY_LIBS = $(CHANNEL_MEMORY_LIBS) $(foreach memory,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
  $(CHANNEL_DIR)/lib/$(memory)_typ_1p20V_25C.lib)
VIEW_SDC = $(VIEW_DIR)/sdc/depkt_channel_ports.sdc

# Port constraints of the views without the input driver
$(VIEW_SDC): $(PROJECT_DIR)/constraints/depkt_channel_ports.sdc
	@mkdir -p $(dir $@)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@.partial
	! grep -q 'set_driving_cell' $@.partial
	mv $@.partial $@

$(VIEW_DIR)/views.sha256: $(CHANNEL_DIR)/final.sha256 $(VIEW_MEMORY_LIBS) $(VIEW_SDC) FORCE
	$(call input_hash,$@,$< $(FLOW_DIR)/scripts/top_views.tcl $(FLOW_DIR)/scripts/common.tcl \
	  $(FLOW_DIR)/depkt/settings.tcl $(CHANNEL_SDC_FILES) $(VIEW_MEMORY_LIBS) $(VIEW_SDC))

# Write each view in a session of its own
view_of = $(if $(filter %.lef,$(1)),lef,$(patsubst depkt_channel_%.lib,%,$(notdir $(1))))
$(CHANNEL_VIEWS): VIEW = $(call view_of,$@)
$(CHANNEL_VIEWS): $(VIEW_DIR)/views.sha256 | $(CHANNEL_DIR)/final.odb
	@echo "flow: depkt_channel $(VIEW) view"
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_STAGE_ENV) VIEW=$(VIEW) bash -o pipefail -c '$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(FLOW_DIR)/scripts/top_views.tcl 2>&1 | tee $(TOP_DIR)/logs/view_$(VIEW).log'

.PHONY: depkt_channel-views
depkt_channel-views: $(CHANNEL_VIEWS)

# Top stages, each reading the database of the stage before it
TOP_STAGES = floorplan macros pins scan pdn place cts global_route route eco final
top_previous_floorplan = synth
top_previous_macros = floorplan
top_previous_pins = macros
top_previous_scan = pins
top_previous_pdn = scan
top_previous_place = pdn
top_previous_cts = place
top_previous_global_route = cts
top_previous_route = global_route
top_previous_eco = route
top_previous_final = eco
top_output_synth = $(TOP_NETLIST)
$(foreach stage,$(TOP_STAGES),$(eval top_script_$(stage) = $(FLOW_DIR)/scripts/top_$(stage).tcl))
top_script_scan = $(FLOW_DIR)/scripts/scan.tcl
top_script_route = $(FLOW_DIR)/scripts/route.tcl
top_script_eco = $(FLOW_DIR)/scripts/eco.tcl
top_script_final = $(FLOW_DIR)/scripts/final.tcl
top_extra_place = $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/top_report.tcl \
  $(FLOW_DIR)/scripts/top_checks.tcl $(FLOW_DIR)/scripts/stitch.tcl $(FLOW_DIR)/scripts/gate_split.tcl
top_extra_cts = $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/top_report.tcl \
  $(FLOW_DIR)/scripts/clock_common.tcl $(FLOW_DIR)/scripts/gate_split.tcl \
  $(FLOW_DIR)/scripts/top_global_route.tcl $(CLOCK_CALIBRATION_SCRIPTS)
top_extra_global_route = $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/top_report.tcl
top_extra_route = $(FLOW_DIR)/scripts/antennas.tcl
top_extra_eco = $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/antennas.tcl $(FLOW_DIR)/scripts/open_nets.tcl \
  $(FLOW_DIR)/scripts/port_balance.tcl $(FLOW_DIR)/scripts/clock_common.tcl $(FLOW_DIR)/scripts/clock_corrections.tcl \
  $(FLOW_DIR)/scripts/forward_window.tcl
$(foreach stage,$(TOP_STAGES),$(eval top_output_$(stage) = $(TOP_DIR)/$(stage).odb))

define top_stage
$(TOP_DIR)/$(1).sha256: $(TOP_DIR)/$(top_previous_$(1)).sha256 $(CHANNEL_VIEWS) FORCE
	$$(call input_hash,$$@,$$< $(top_script_$(1)) $(FLOW_DIR)/scripts/common.tcl \
	  $(FLOW_DIR)/scripts/top_common.tcl $(FLOW_DIR)/depkt/settings.tcl $(TOP_SDC_FILES) $(CHANNEL_VIEWS) $(top_extra_$(1)))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sha256 | $(top_output_$(top_previous_$(1)))
	@echo "flow: depkt $(1)"
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_STAGE_ENV) bash -o pipefail -c '$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(top_script_$(1)) 2>&1 | tee $(TOP_DIR)/logs/$(1).log'

.PHONY: depkt-$(1)
depkt-$(1): $(TOP_DIR)/$(1).odb
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# Layout picture of the routed top, wide enough that the renderer draws
# standard cells (about 3.5 um a pixel)
.PHONY: depkt-picture
depkt-picture: $(TOP_DIR)/final.odb
	$(TOP_STAGE_ENV) PICTURE_STAGE=final PICTURE_WIDTH=1920 QT_QPA_PLATFORM=offscreen \
	  PICTURE_FILE=$(PROJECT_DIR)/runs/depkt_final.png \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl

# Layout of a routed level: its DEF merged with the layouts of the cells,
# the memories and, at the top, the partitions. KLayout finds the LEF files
# relative to the DEF's folder.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MEMORY_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
MEMORY_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
# The kit draws these memory leaf cells empty, and its flow settings allow it
MEMORY_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
CHANNEL_GDS = $(CHANNEL_DIR)/final/depkt_channel.gds
TOP_GDS = $(TOP_DIR)/final/depkt.gds

# Write a level's layout: $(1) level folder, $(2) design, $(3) LEF files,
# $(4) layouts to merge
define merge_layout
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(1)/final/klayout.lyt --lef-files $(3) --reference-dir $(1)/final \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	cd $(1)/final && GDS_ALLOW_EMPTY='$(MEMORY_EMPTY_CELLS)' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$(2) -rd in_def=$(2).def -rd in_files="$(4)" -rd seal_file="" \
	  -rd out_file=$(2).partial.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee merge.log
	! grep -q ERROR $(1)/final/merge.log
	mv $(1)/final/$(2).partial.gds $(1)/final/$(2).gds
endef

$(CHANNEL_GDS): $(CHANNEL_DIR)/final.odb
	@echo "flow: depkt_channel layout"
	$(call merge_layout,$(CHANNEL_DIR),depkt_channel,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MEMORY_LEFS),$(CELL_GDS) $(MEMORY_GDS))

$(TOP_GDS): $(TOP_DIR)/final.odb $(CHANNEL_GDS)
	@echo "flow: depkt layout"
	$(call merge_layout,$(TOP_DIR),depkt,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(VIEW_DIR)/depkt_channel.lef,$(CELL_GDS) $(CHANNEL_GDS))

.PHONY: depkt_channel-gds depkt-gds
depkt_channel-gds: $(CHANNEL_GDS)
depkt-gds: $(TOP_GDS)

# Block top views: abstract and a Liberty view per corner, each in a
# session of its own
TOP_VIEW_DIR = $(TOP_DIR)/abstract
TOP_VIEWS = $(TOP_VIEW_DIR)/depkt.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/depkt_$(corner).lib)
TOP_VIEW_SDC = $(TOP_VIEW_DIR)/sdc/depkt_ports.sdc

$(TOP_VIEW_SDC): $(PROJECT_DIR)/constraints/depkt_ports.sdc
	@mkdir -p $(dir $@)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@.partial
	! grep -q 'set_driving_cell' $@.partial
	mv $@.partial $@

$(TOP_VIEW_DIR)/views.sha256: $(TOP_DIR)/final.sha256 $(CHANNEL_VIEWS) $(TOP_VIEW_SDC) FORCE
	$(call input_hash,$@,$< $(FLOW_DIR)/scripts/block_views.tcl $(FLOW_DIR)/scripts/common.tcl \
	  $(FLOW_DIR)/depkt/settings.tcl $(TOP_SDC_FILES) $(CHANNEL_VIEWS) $(TOP_VIEW_SDC))

top_view_of = $(if $(filter %.lef,$(1)),lef,$(patsubst depkt_%.lib,%,$(notdir $(1))))
$(TOP_VIEWS): VIEW = $(call top_view_of,$@)
$(TOP_VIEWS): $(TOP_VIEW_DIR)/views.sha256 | $(TOP_DIR)/final.odb
	@echo "flow: depkt $(VIEW) view"
	$(TOP_STAGE_ENV) VIEW=$(VIEW) bash -o pipefail -c '$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(FLOW_DIR)/scripts/block_views.tcl 2>&1 | tee $(TOP_DIR)/logs/block_view_$(VIEW).log'

.PHONY: depkt-views
depkt-views: $(TOP_VIEWS)
