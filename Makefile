# Humidity-FSE field-solver engine

PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

.PHONY: all cases model-test bench bench-tile sync-skew mutants early ci signoff clean

all: signoff

# MODEL AND BENCH
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) run signoff/fse_top.toml --only lock,design,bench --out build/signoff/bench-top

bench-tile:
	$(SIGNOFF) run signoff/fse_tile.toml --only lock,design,bench --out build/signoff/bench-tile

mutants:
	$(SIGNOFF) run signoff/fse_top.toml --only mutants --out build/signoff/mutants-top

sync-skew:
	bash scripts/sync_skew.sh

# PHYSICAL FLOW
-include flow/tile.mk
-include flow/top.mk
-include flow/views.mk

ci:
	bash scripts/ci.sh

# WHOLE SIGN-OFF
# Hours long, so outside CI. SIGNOFF_CORES sets the sign-off runs' cores.
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/*
