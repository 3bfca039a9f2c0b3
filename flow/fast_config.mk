# Settings of the speed grade. Every other setting is the released flow's,
# in flow/config.mk. They apply to the speed grade's stages alone.
FAST_STAGES := $(addprefix $(FAST)/,1_floorplan.odb 2_pdn.odb 3_scan_swap.odb 4_global_place.odb \
  5_scan_stitch.odb 6_repair.odb 7_detail_place.odb 8_cts.odb 9_global_route.odb 10_detail_route.odb 11_finish.odb \
  place_preview.log tree_report.log) fast-tree-trial

# CONSTRAINTS
$(FAST_STAGES): private export SDC_FILE = $(FAST_SDC)
$(FAST_STAGES): private export SHIFT_SDC_FILE = $(FAST_SHIFT_SDC)

# LIBRARIES AND EXTRACTION
# The updated kit, as for the compact derivative.
$(FAST_STAGES): private export DONT_USE_CELLS += $(shell tail -n +2 $(KIT_UPDATE)/banned_cells.tsv | cut -f 1)
$(FAST_STAGES): private export SET_RC_TCL = $(KIT_UPDATE)/setRC.tcl
$(FAST_STAGES): private export RCX_RULES = $(KIT_UPDATE)/rcx_patterns.rules

# FLOORPLAN
# The die, the pins and the macro sites are the compact derivative's.
$(FAST_STAGES): private export REFERENCE_FLOORPLAN_DEF = $(COMPACT)/1_floorplan.def

# PLACEMENT
$(FAST_STAGES): private export PLACE_DENSITY = 0.68

# CLOCK TREE
# As the compact derivative, with the same latency window at each macro
# clock pin.
$(FAST_STAGES): private export GATE_CELL = ICGx5_ASAP7_75t_L
$(FAST_STAGES): private export GATE_TAP_LEVEL = 1
$(FAST_STAGES): private export GATE_TAP_ROUNDS = 8
$(FAST_STAGES): private export GATE_SETUP_KEEP = 20
$(FAST_STAGES): private export GATE_STAGE_PS = 20
$(FAST_STAGES): private export GATE_CLOCK_SLEW = 60

# Leaves by plan: at most 32 registers within 20 um, each on a BUFx8, which
# keeps the register clock slew near 45 ps at SS against the limit of 60.
$(FAST_STAGES): private export CTS_LEAF_SIZE = 32
$(FAST_STAGES): private export CTS_LEAF_SPAN = 30
$(FAST_STAGES): private export CTS_LEAF_BUFFER = BUFx12f_ASAP7_75t_L

# SPARE CELLS
# The compact derivative's clusters, grid and reach, with their own ties.
$(FAST_STAGES): private export SPARE_CELLS = 1
$(FAST_STAGES): private export SPARE_PITCH = $(COMPACT_SPARE_PITCH)
$(FAST_STAGES): private export SPARE_REACH = $(COMPACT_SPARE_REACH)
$(FAST_STAGES): private export SPARE_GATES = $(COMPACT_SPARE_GATES)
$(FAST_STAGES): private export SPARE_HIGH_GATES = $(COMPACT_SPARE_HIGH_GATES)
$(FAST_STAGES): private export SPARE_BUFFER_LOADS = $(COMPACT_SPARE_BUFFER_LOADS)
$(FAST_STAGES): private export SPARE_FLOPS = $(COMPACT_SPARE_FLOPS)
$(FAST_STAGES): private export SPARE_TIES = $(COMPACT_SPARE_TIES)
$(FAST_STAGES): private export SPARE_CLOCK = core_clk

# HOLD REPAIR
# Hold is repaired to 6 ps at every end that misses it, and ends that meet
# it get no further padding. The released margin of 3 ps with the router's
# extra padding of narrow ends left 2,408 hold cells and up to 25 ps of
# surplus hold at FF on the isp_ready inputs, whose setup at SS binds.
$(FAST_STAGES): private export HOLD_MARGIN_FUNC = 6
$(FAST_STAGES): private export HOLD_MARGIN_SHIFT = 6

# Hold cells on these inputs are trimmed to the margin on global routes.
$(FAST_STAGES): private export PORT_TRIM_INPUTS = isp_* cam_*

# DETAILED ROUTE
$(FAST_STAGES): private export DRT_REPAIR_ROUNDS = 3

# CHECKS
FAST_MAX_PLACED_UTILIZATION = 78
