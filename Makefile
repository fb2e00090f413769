# Cornflower-DEPKT build

include flow/flow.mk

SIGNOFF_THREADS ?= 6

.PHONY: ci cases check-cases model-test bench bench-channel function early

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
early: $(CHANNEL_DIR)/place.odb depkt-place
	signoff run signoff/depkt_channel.toml --early $(CHANNEL_DIR)/place.odb --out build/signoff/early_depkt_channel
	signoff run signoff/depkt.toml --early build/depkt/place.odb --out build/signoff/early_depkt
