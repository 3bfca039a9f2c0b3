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
# The die is the slot's, with the released margins and grid, and the
# synthesized netlist must fill its core to the starting utilization or
# more, macros counted. Pins keep the released order on each edge.
$(COMPACT_STAGES): private export CORE_UTILIZATION = 65
$(COMPACT_STAGES): private export DIE_SIZE = $(COMPACT_DIE_SIZE)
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

# SPARE CELLS
# Clusters of spare gates and scan flops, so that a later change can be made
# in the metal layers alone. They are put in after global placement on a
# grid at the pitch below, and every function gate must lie within the reach
# of a cluster's centre, about half the diagonal of a grid square. Each
# cluster has its own ties. Gate inputs are tied low, but those of the
# buffers go high, since the scan stitch removes a tie without loads. The
# scan order after the tree removes buffers without loads, so each buffer
# drives the inverter of its drive. The flops are scan flops of the core
# clock, stitched into its chains.
COMPACT_SPARE_GATES = INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L \
  AO22x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
COMPACT_SPARE_HIGH_GATES = BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L
COMPACT_SPARE_BUFFER_LOADS = BUFx2_ASAP7_75t_L:INVx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L:INVx4_ASAP7_75t_L
COMPACT_SPARE_FLOPS = SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
COMPACT_SPARE_TIES = TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
COMPACT_SPARE_PITCH = 25
COMPACT_SPARE_REACH = 18

$(COMPACT_STAGES): private export SPARE_CELLS = 1
$(COMPACT_STAGES): private export SPARE_PITCH = $(COMPACT_SPARE_PITCH)
$(COMPACT_STAGES): private export SPARE_REACH = $(COMPACT_SPARE_REACH)
$(COMPACT_STAGES): private export SPARE_GATES = $(COMPACT_SPARE_GATES)
$(COMPACT_STAGES): private export SPARE_HIGH_GATES = $(COMPACT_SPARE_HIGH_GATES)
$(COMPACT_STAGES): private export SPARE_BUFFER_LOADS = $(COMPACT_SPARE_BUFFER_LOADS)
$(COMPACT_STAGES): private export SPARE_FLOPS = $(COMPACT_SPARE_FLOPS)
$(COMPACT_STAGES): private export SPARE_TIES = $(COMPACT_SPARE_TIES)
$(COMPACT_STAGES): private export SPARE_CLOCK = core_clk

# DETAILED ROUTE
# Violations left at the macro pins once the pin column blockages are gone
# are routed again, at most three times.
$(COMPACT_STAGES): private export DRT_REPAIR_ROUNDS = 3

# The first call reaches a few violations within about ten iterations. Where
# they are vias of neighbouring macro pins on one M5 track, it only trades
# them from then on, at minutes an iteration, while the repair rounds route
# those nets again without the blockages. It therefore ends after 24.
$(COMPACT_STAGES): private export DRT_END_ITERATION = 24

# CHECKS
# The slot's die, which 65% gave the first synthesized netlist and the
# floorplan now takes as fixed, and the placed utilization (macros counted)
# that the repaired placement may reach.
COMPACT_DIE_SIZE = 173.232 88.560
COMPACT_MAX_PLACED_UTILIZATION = 78
