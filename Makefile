# Pukaki-ANS block build

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/pukaki_ans.toml
THREADS ?= 8
SIGNOFF_CORES ?= 6
export THREADS

include flow/flow.mk
include flow/backend.mk
include scripts/gate/gate.mk
include scripts/layout_checks.mk

.PHONY: all test model cases formal eco-test scan-order reset-edges signoff-function signoff-early signoff clean

all: test

# REFERENCE MODEL
model:
	$(PYTHON) model/proofs.py
	$(PYTHON) model/make_cases.py --check
	$(PYTHON) model/check_decode.py

cases:
	$(PYTHON) model/make_cases.py

# SIGN-OFF BY GROUP
signoff-function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(FLOW)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW)/3_place.odb

# FULL SIGN-OFF
# Hours of work, outside CI: the design to GDS and through its ECO stage, the hand-off views, every check in
# every mode, and the project's own checks of the final netlist and layout. The gate-level simulations and
# the views' read-back run beside the sign-off run, with their output in build/own_checks.log. The layout
# check follows the sign-off run, because it reads its IR results. Every part runs, and the target fails at
# the end if any part failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final views picture
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 gate check-views > build/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-layout >> build/own_checks.log 2>&1 || status=1; \
	wait $$own || status=1; \
	grep -h -e '^PASS' -e '^FAIL' -e '^chains:' -e 'failed' build/own_checks.log; \
	exit $$status

# PROOFS
# The reader's double-read property behind survivor 106, then the same proofs on a faulted writer, which
# must fail.
formal:
	tests/formal/run.sh
	tests/formal/run.sh fault

# The ECO stage's wiring tool and the gate on the router's check, on hand-written inputs with bad ones that
# they must refuse
eco-test:
	@tests/eco/run.sh

# The scan order's repair on a small placement written in the test: no hop over 40 um after it, and a flop
# out of reach left with its hop, reported
scan-order:
	@$(PYTHON) tests/scan/repair_test.py

# The clock edge after each reset's fall from which the ports that it must hold are low, as the interface
# states it
reset-edges:
	@mkdir -p build/reset
	iverilog -g2012 -s edges_tb -o build/reset/edges.vvp tests/reset/edges_tb.sv tb/models/*.v \
		$$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
	vvp -n build/reset/edges.vvp | tee build/reset/edges.log
	@grep -qx 'RESULT PASS' build/reset/edges.log

# CONTINUOUS INTEGRATION
# The sign-off checks of the RTL and the flow through placement are independent, so CI runs them side by side.
test: model formal signoff-function eco-test scan-order reset-edges place check-floorplan signoff-early

clean:
	rm -rf build/*
