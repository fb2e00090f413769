# Cornflower-DEPKT build

include flow/flow.mk

SIGNOFF_THREADS ?= 6

.PHONY: ci cases check-cases model-test bench bench-channel function early views signoff scan-shift power-sources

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

# Rewrite the top's supply feed points for sign-off from its grid
power-sources: $(TOP_DIR)/pdn.odb
	POWER_DATABASE=$< POWER_OUTPUT=signoff/depkt_power.toml openroad -no_init -no_splash \
	  -exit scripts/power_sources.tcl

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

# Rebuild both levels to GDS, then run signoff on each and the project's
# own checks
signoff: views
	bash scripts/signoff.sh
