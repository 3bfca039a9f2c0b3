DESIGN_NAME  := llb_bridge
DESKEW_DEPTH ?= 24
THREADS      ?= 4
export DESKEW_DEPTH

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml

.PHONY: own-checks all test ci lint unit bench synth place checks eq early signoff signoff-timing handoff clean

all: place

# TOOLS
include eco/repair.mk
include tools/tools.mk
include tools/layout.mk
include flow/kit_update.mk
include flow/eco.mk
include tools/unit.mk
include tools/phy_unit.mk
include tools/tx_unit.mk
include tools/directed.mk
include tools/checks.mk
include tools/units.mk
include tb/bench.mk
include model/model.mk
include proofs/proofs.mk
include eco/gating.mk
include eco/compact.mk
include eco/fast.mk
include tools/gated.mk
include flow/gated.mk
include flow/compact.mk
include tools/compact.mk
include flow/fast.mk
include flow/port_arrivals.mk
include tools/fast.mk
include eco/metal.mk
include eco/metal_bench.mk
include flow/metal.mk
include tools/metal.mk
include tools/metal_bench.mk
include tools/extra_bench.mk

# CONTINUOUS INTEGRATION
# The checks that run on every landing: the sign-off command's function
# groups, the bench against its stand-in with each bad input, the short
# proofs of surviving mutants, the unit tests, the directed link-layer tests
# on the repaired copy with the frozen RTL as their bad input (and the
# link-layer repair without the NAK departure patch for the NAK departure
# test and the nak_in_lanes case, and the first two patches without the
# third for the nak_withdraw and answer_take cases), the flow
# through global placement with its own
# checks, equivalence of that netlist with the RTL, the early sign-off of
# the placed design, the kit update with the banned-instance check's bad
# input, and the clock-gated copy's bench in the four-state simulator with
# its containment check and that check's bad input on its netlist.
# The compact derivative's flow and the speed grade's run through placement
# with their own checks, their bad inputs, and their early sign-offs, and the
# latency test runs on the speed grade's RTL at both periods. The metal
# revision's synthesis runs with its early sign-off, the proof of its change
# cone with that proof's bad input, and the bad inputs of its own scripts.
# The checks run
# in three groups side by side, each in order, which share no build folder.
CI_GROUPS := ci-rtl ci-proofs ci-layout

.PHONY: $(CI_GROUPS)

test:
	$(MAKE) -j3 --output-sync=recurse ci

ci: $(CI_GROUPS)

ci-rtl:
	$(MAKE) -j1 unit directed directed-fails directed-first-fails directed-second-fails bench-all bench-selftest bench-selftest-faults own-checks

ci-proofs:
	$(MAKE) -j1 proofs-ci signoff-function signoff-function-compact

ci-layout:
	$(MAKE) -j1 flow-global flow-checks flow-check-cases eq-placed early kit-update banned-check-fails \
	  gated-bench-sim gated-check-fails-netlist compact-place compact-checks compact-check-cases compact-early \
	  fast-place fast-checks fast-check-cases fast-early latency-fast latency-pacing-fails \
	  metal-check-cases metal-cone-eq metal-cone-eq-fails metal-early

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

.PHONY: signoff-function signoff-function-compact
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff-function

# The same groups on the repaired RTL, through the compact derivative's
# design file.
signoff-function-compact: $(COMPACT_DESIGN)
	signoff run $(SIGNOFF_COMPACT_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff-function-compact

eq-placed: flow-global
	$(MAKE) eq EQ_NETLIST=$(FLOW)/$(DESIGN_NAME).stitched.v EQ_DIR=build/eq-placed

early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DEF) --out build/signoff-early

# The whole run of the six databases, their sign-offs one after the other.
# The frozen layout's own checks come first (cell count, SLVT share and
# outline of the final layout, the scan shift through every chain with its
# bad input), then its sign-off. The ECO then starts from that layout, and
# its own checks (no banned instance, the same counts and the scan shift of
# its netlist) run ahead of its sign-off with the updated extraction rules.
# The clock-gating ECO follows on the ECO's layout. The compact derivative's
# flow does not wait for them (make -j), only its sign-off does. The metal
# revision starts from the compact derivative's routed layout and is signed
# off after it.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ECO_CONFIG := signoff/$(DESIGN_NAME)_eco.toml

.PHONY: signoff-frozen signoff-eco eco-final-checks eco-scan-shift release

signoff: signoff-frozen signoff-eco signoff-gated signoff-compact signoff-fast signoff-metal

signoff-frozen: flow-route own-checks checks flow-final-checks scan-shift scan-shift-fails \
  kit-update banned-check-fails
	signoff run $(SIGNOFF_CONFIG) --out build/signoff $(SIGNOFF_ARGS)

signoff-eco: signoff-frozen eco eco-final-checks eco-scan-shift
	signoff run $(SIGNOFF_ECO_CONFIG) --out build/signoff-eco $(SIGNOFF_ARGS)

eco-final-checks: $(ECO_FINAL_DEF)
	python3 scripts/check_cell_count.py $(ECO_FINAL_DEF) --lef $(FLOW_LEFS) --limits $(LIMITS_FILE)
	python3 scripts/check_slvt_share.py $(ECO_FINAL_DEF) --lef $(FLOW_LEFS)
	python3 scripts/check_outline.py $(ECO_FINAL_DEF) --lef $(FLOW_LEFS) --final --die $(DIE_SIZE)

eco-scan-shift: $(ECO)/$(DESIGN_NAME).v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO)/$(DESIGN_NAME).v SCAN_DIR=build/scan-eco

# The clock-gating ECO starts from the kit-update ECO's layout. Its own
# checks are those of that database, the slew at the macro clock pins, the
# scan shift and the locked bench on its netlist with the containment check
# bound in, and the bench of the patched RTL with that check and its bad
# input.
SIGNOFF_GATED_CONFIG := signoff/$(DESIGN_NAME)_gated.toml

.PHONY: signoff-gated gated-final-checks gated-scan-shift gated-bench-layout

signoff-gated: signoff-eco gated $(GATED_SYNTH_NETLIST) gated-final-checks gated-clock-slew gated-clock-slew-fails gated-scan-shift gated-bench gated-check-fails \
  gated-bench-layout
	signoff run $(SIGNOFF_GATED_CONFIG) --out build/signoff-gated $(SIGNOFF_ARGS)

gated-final-checks: $(GATED_DEF)
	python3 scripts/check_cell_count.py $(GATED_DEF) --lef $(FLOW_LEFS) --limits $(LIMITS_FILE)
	python3 scripts/check_slvt_share.py $(GATED_DEF) --lef $(FLOW_LEFS)
	python3 scripts/check_outline.py $(GATED_DEF) --lef $(FLOW_LEFS) --final --die $(DIE_SIZE)

gated-scan-shift: $(GATED_LAYOUT_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(GATED_LAYOUT_NETLIST) SCAN_DIR=build/scan-gated \
	  GATE_SIM_ARGS="$(GATE_SIM_ARGS) $(GATED_MODELS)"

gated-bench-layout: $(GATED_LAYOUT_NETLIST)
	$(MAKE) --no-print-directory gated-bench-netlist GATED_NETLIST=$(GATED_LAYOUT_NETLIST) GATED_NETLIST_DIR=$(GATED)/bench-layout

# The release bars of the six databases, after make signoff.
release:
	signoff run $(SIGNOFF_CONFIG) --release --out build/release
	signoff run $(SIGNOFF_ECO_CONFIG) --release --out build/release-eco
	signoff run $(SIGNOFF_GATED_CONFIG) --release --out build/release-gated
	signoff run $(SIGNOFF_COMPACT_CONFIG) --release --out build/release-compact
	signoff run $(SIGNOFF_FAST_CONFIG) --release --out build/release-fast
	signoff run $(SIGNOFF_METAL_CONFIG) --release --out build/release-metal

# HAND-OFF
# GDS, abstract, timing models and parasitics at SS and FF, netlist, both
# modes' constraints and the scan chains of each database that carries the
# link-layer repair, in the views folder of its build folder. The frozen,
# kit-update ECO and clock-gated databases keep the frozen RTL, and their
# views are written apart.
.PHONY: handoff-unrepaired

handoff: compact-views fast-views metal-views

handoff-unrepaired: flow-views eco-views gated-views

clean:
	rm -rf build/*
