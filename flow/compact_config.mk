# Settings of the compact derivative. Every other setting is the released
# flow's, in flow/config.mk. They apply to the derivative's stages alone.
COMPACT_STAGES := $(addprefix $(COMPACT)/,1_floorplan.odb 2_pdn.odb 3_scan_swap.odb 4_global_place.odb \
  5_scan_stitch.odb 6_repair.odb 7_detail_place.odb 8_cts.odb 9_global_route.odb 10_detail_route.odb 11_finish.odb \
  place_preview.log)

# LIBRARIES AND EXTRACTION
# The updated kit: its banned cells are don't-use in every stage, and every
# estimate and extraction takes the updated rules.
$(COMPACT_STAGES): private export DONT_USE_CELLS += $(shell tail -n +2 $(KIT_UPDATE)/banned_cells.tsv | cut -f 1)
$(COMPACT_STAGES): private export SET_RC_TCL = $(KIT_UPDATE)/setRC.tcl
$(COMPACT_STAGES): private export RCX_RULES = $(KIT_UPDATE)/rcx_patterns.rules

# FLOORPLAN
# The outline is sized from the derivative's netlist at 65% starting
# utilization, macros counted, with the released margins, grid and aspect.
# Pins keep the released order on each edge.
$(COMPACT_STAGES): private export CORE_UTILIZATION = 65
$(COMPACT_STAGES): private export CORE_SIZE =
$(COMPACT_STAGES): private export RECEIVE_TIERS = 1
$(COMPACT_STAGES): private export RECEIVE_TIER_CHANNEL = 4.32
$(COMPACT_STAGES): private export RECEIVE_REPLAY_GAP = 20
$(COMPACT_STAGES): private export PIN_ORDER_DEF = $(FLOW)/1_floorplan.def
$(COMPACT_STAGES): private export PIN_STEP = 0.048

# PLACEMENT
$(COMPACT_STAGES): private export PLACE_DENSITY = 0.68

# CLOCK TREE
# Each macro clock pin keeps its own gate, sized to ICGx5 and placed at the
# row end nearest the pin. Its latency is set by the tree net it taps: the
# input of the nearest leaf buffer to start with (level 1, level 0 being
# that buffer's output), then the nets further up its path to the root, each
# through a BUFx12f beside the gate, a level at a time within the window.
# The early edge keeps 20 ps of setup into the macro inputs at SS. A level
# is taken as about 20 ps at SS. The gate's clock input is held to the
# tree's own 60 ps at SS.
$(COMPACT_STAGES): private export GATE_CELL = ICGx5_ASAP7_75t_L
$(COMPACT_STAGES): private export GATE_TAP_LEVEL = 1
$(COMPACT_STAGES): private export GATE_TAP_ROUNDS = 8
$(COMPACT_STAGES): private export GATE_SETUP_KEEP = 20
$(COMPACT_STAGES): private export GATE_STAGE_PS = 20
$(COMPACT_STAGES): private export GATE_CLOCK_SLEW = 60

# DETAILED ROUTE
# Violations left at the macro pins once the pin column blockages are gone
# are routed again, at most three times.
$(COMPACT_STAGES): private export DRT_REPAIR_ROUNDS = 3

# CHECKS
# The outline that 65% gives the synthesized netlist, and the placed
# utilization (macros counted) that the repaired placement may reach.
COMPACT_DIE_SIZE = 173.232 88.560
COMPACT_MAX_PLACED_UTILIZATION = 78
