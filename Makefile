DESIGN_NAME  := llb_bridge
DESKEW_DEPTH ?= 24
THREADS      ?= 4
export DESKEW_DEPTH

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml

.PHONY: own-checks all test ci lint unit bench synth place checks eq early signoff signoff-timing handoff clean

all: place

# TOOLS
include tools/tools.mk
include tools/layout.mk
include tools/unit.mk
include tools/phy_unit.mk
include tools/tx_unit.mk
include tools/checks.mk
include tb/bench.mk
include model/model.mk

# CONTINUOUS INTEGRATION
# The checks that run on every landing: the sign-off command's function
# groups, the unit tests, the flow through global placement with its own
# checks, equivalence of that netlist with the RTL, and the early sign-off of
# the placed design.
test: ci

ci: unit bench-all own-checks signoff-function flow-global flow-checks flow-check-cases eq-placed early

# The project's own tests of what the sign-off command does not measure, each
# with a run on a bad input that must fail.
own-checks: latency latency-fails reset-check reset-check-fails

unit: unit-test phy-test tx-test

lint: phy-lint tx-lint

place: flow

checks: flow-checks flow-check-cases

# SIGN-OFF
# Every run of the sign-off command gets its own output folder, since a run
# empties the one it writes.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff-function

eq-placed: flow-global
	$(MAKE) eq EQ_NETLIST=$(FLOW)/$(DESIGN_NAME).stitched.v EQ_DIR=build/eq-placed

early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DEF) --out build/signoff-early

# The whole run, after the own checks of the routed layout: cell count,
# SLVT share and outline of the final layout, and the scan shift through
# every chain with its bad input.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
signoff: flow-route own-checks checks flow-final-checks scan-shift scan-shift-fails
	signoff run $(SIGNOFF_CONFIG) --out build/signoff $(SIGNOFF_ARGS)

# HAND-OFF
# GDS, abstract, timing models at SS and FF, netlist, parasitics, both
# modes' constraints and the scan chains, in build/flow/views.
handoff: flow-views

clean:
	rm -rf build/*
