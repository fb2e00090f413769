# Cornflower-DEPKT build

include flow/flow.mk

SIGNOFF_THREADS ?= 6

.PHONY: own-checks ci cases check-cases model-test bench bench-channel function early views signoff release scan-shift power-sources \
  skew-report strict-antenna

# Run everything that continuous integration runs
ci:
	bash scripts/ci.sh

# Rewrite and check the bench cases of the reference model
cases:
	python3 model/cases.py

check-cases:
	python3 model/cases.py --check

model-test:
	python3 model/depkt_model.py --self-test

# Run the bench at both levels
bench:
	signoff run signoff/depkt.toml --only lock,design,bench --out build/signoff/bench_depkt -j $(SIGNOFF_THREADS)

bench-channel:
	signoff run signoff/depkt_channel.toml --only lock,design,bench --out build/signoff/bench_depkt_channel -j $(SIGNOFF_THREADS)

# Run the bench, coverage and mutants at the top
function:
	signoff run signoff/depkt.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_depkt -j $(SIGNOFF_THREADS)

# Hold both levels' constraints to the limits before routing
early: $(CHANNEL_DIR)/place.odb $(TOP_NETLIST)
	signoff run signoff/depkt_channel.toml --early $(CHANNEL_DIR)/place.odb --out build/signoff/early_depkt_channel
	signoff run signoff/depkt.toml --early $(TOP_NETLIST) --out build/signoff/early_depkt

# Shift patterns through every chain of both levels' final netlists
scan-shift: $(CHANNEL_DIR)/final.odb $(TOP_DIR)/final.odb
	bash scripts/scan_shift.sh $(CHANNEL_DIR)/final.odb depkt_channel $(CHANNEL_DIR)/reports/scan_chains.rpt
	bash scripts/scan_shift.sh $(TOP_DIR)/final.odb depkt $(TOP_DIR)/reports/scan_chains.rpt

# Time s_axis_tready against every write queue filling, on the RTL
.PHONY: ready-bound
ready-bound:
	bash scripts/ready_bound.sh

# Rewrite the top's supply feed points for sign-off from its grid
power-sources: $(TOP_DIR)/pdn.odb
	POWER_DATABASE=$< POWER_OUTPUT=signoff/depkt_power.toml openroad -no_init -no_splash \
	  -exit scripts/power_sources.tcl

# Write the per-channel skew report from both levels' sign-off runs, as in
# make skew-report RUN=first_pass COMMIT=8bae338. It reads the sign-off
# folders as they stand and builds nothing.
TOP_SIGNOFF ?= build/signoff/depkt
CHANNEL_SIGNOFF ?= build/signoff/depkt_channel
SKEW_REPORT ?= runs/skew_report.rst
SKEW_OUT ?= build/own/skew_report
COMMIT ?= $(shell git rev-parse --short HEAD)
skew-report:
	$(if $(RUN),,$(error name the layout's run, as in make skew-report RUN=first_pass))
	tclsh scripts/forwarded_clock.tcl --top-netlist $(TOP_SIGNOFF)/layout/final.v \
	  --partition-netlist $(CHANNEL_SIGNOFF)/layout/final.v --top-parasitics $(TOP_SIGNOFF)/parasitics \
	  --partition-parasitics $(CHANNEL_SIGNOFF)/parasitics --out $(SKEW_OUT) \
	  --report $(SKEW_REPORT) --run $(RUN) --commit $(COMMIT) --threads 2

# Check the top's GDS with the strict copy of the kit's antenna deck. It
# reads the GDS as it stands and builds nothing.
ANTENNA_GDS ?= $(TOP_GDS)
ANTENNA_OUT ?= build/own/strict_antenna
strict-antenna:
	bash scripts/strict_antenna.sh $(ANTENNA_GDS) depkt --out $(ANTENNA_OUT) --threads 2

# Collect the hand-off views of both levels
VIEWS = build/views
views: $(CHANNEL_GDS) $(TOP_GDS) $(CHANNEL_VIEWS) $(TOP_VIEWS)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/depkt_channel $(VIEWS)/depkt
	cp $(CHANNEL_GDS) $(CHANNEL_VIEWS) $(CHANNEL_DIR)/final/depkt_channel.v \
	  $(CHANNEL_DIR)/final/depkt_channel.spef $(VIEWS)/depkt_channel/
	cp $(TOP_GDS) $(TOP_VIEWS) $(TOP_DIR)/final/depkt.v $(TOP_DIR)/final/depkt.spef $(VIEWS)/depkt/
	cp constraints/depkt_channel*.sdc $(VIEWS)/depkt_channel/
	cp constraints/depkt*.sdc $(VIEWS)/depkt/
	rm -f $(VIEWS)/depkt/depkt_channel*.sdc
	@echo "views: $$(find $(VIEWS) -type f | wc -l) files in $(VIEWS)"

# Rebuild both levels to GDS, then run signoff on each, recording its
# figures in runs/signoff.csv, and the project's own checks
signoff: views
	bash scripts/signoff.sh

# Run only the project's own checks, on the layouts and sign-off runs as they
# stand. It builds nothing.
own-checks:
	bash scripts/signoff.sh own

# Run signoff with the release bars on both levels, against the figures
# that make signoff recorded. It builds nothing.
release:
	signoff run signoff/depkt_channel.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/release_depkt_channel
	signoff run signoff/depkt.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/release_depkt
