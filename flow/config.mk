# DESIGN
export DESIGN_NAME      = llb_bridge
export PLATFORM         = asap7
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES       ?= 4

# LIBRARIES
# Setup is closed at the slow corner. LVT comes first, so flops, taps and
# ties default to it; SLVT is there for repair only.
export TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF           = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LIB_DIR                 = $(PLATFORM_DIR)/lib/NLDM
export LIB_FILES        = $(foreach vt,LVT SLVT, \
                            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                          $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                          $(LIB_DIR)/fakeregfile_128x64.lib
# Hold is closed at the fast corner too. The macro has a typical view only,
# which serves both corners.
export FAST_LIB_FILES   = $(subst _SS_,_FF_,$(LIB_FILES))
export SET_RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE       = asap7sc7p5t

# RVT is read only for the port driver that the SDC names. The kit update
# bans SLVT sequential cells, so flops and clock cells stay LVT. DFFHQx4 and
# DFFLQx4 have no scan twin. Scan flops and clock gates are put in by the
# flow itself, never chosen by repair.
export DONT_USE_CELLS   = *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* \
                          DFF*_ASAP7_75t_SL DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_L
export SCAN_FLOP_VT     = L

# FLOORPLAN
export CORE_UTILIZATION  = 54
# Core of the frozen outline, die 191.808 x 95.040 um: the size that 54%
# gave the netlist at the RTL freeze.
export CORE_SIZE         = 187.488 90.720
export DIE_SIZE          = 191.808 95.040
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN       = 2.16
export CORE_STEP_X       = 0.432
export CORE_STEP_Y       = 2.16
export MACRO_MASTER      = fakeregfile_128x64
export MACRO_CHANNEL     = 4.32
export MACRO_EDGE_CHANNEL = 4.32
export ISP_CHANNEL       = 12.96
export MUX_CHANNEL       = 10.80
export MUX_REACH         = 60
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_X_GRID      = 0.048
export MACRO_X_OFFSET    = 0.024
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# POWER GRID
export TAPCELL_DISTANCE  = 25
export ROW_MIN_WIDTH     = 6

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POWER_LAYERS      = M1 M2 M5 M6 M7 M8 M9

# SCAN
# Each domain shifts through its own range of scan ports, as the SDC
# constrains them.
export SCAN_CHAIN_PORTS  = 32
export SCAN_CHAIN_RANGES = core_clk:0-20 phy_clk:21-30 ring_clk:31-31
export SCAN_MAX_LENGTH   = 400
export SCAN_BAND         = 10.8
export SCAN_LEAF_FANOUT  = 24
export SCAN_TREE_FANOUT  = 12
export SCAN_BUFFER       = BUFx4f_ASAP7_75t_L

# PLACEMENT AND REPAIR
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0

# PORT BUFFERS
# Every switching port meets a buffer, put in before the tree.
export PORT_BUFFER       = BUFx4f_ASAP7_75t_L

# CLOCK TREE
# LVT buffers only, the strongest at the root and on the trunks. Skew and
# slew limits are at the slow corner, which leaves the typical corner well
# under its 60 ps clock slew limit. Trunks route on M4 and up, where the
# estimate takes M5's resistance.
export CTS_ROOT_BUFFER   = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS       = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUFFER  = BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW      = 20
export CTS_MAX_SLEW      = 60
export CTS_WIRE_LAYER    = M5
export CLOCK_LAYERS      = M4-M7
export CTS_SETUP_MARGIN  = 10
export SHIFT_SDC_FILE    = constraints/shift.sdc

# SCAN ORDER
# After the tree each domain's flops are ordered leaf by leaf. A link
# between two flops of one leaf meets hold at FF with about 14 ps to spare
# and no buffer: falling data binds, the SDFH scan input's hold is 4 to 10
# ps at 5 to 40 ps of clock slew, clock to QN is about 31 ps after the early
# derate, and the uncertainty takes 10 ps. A step to another leaf also
# loses the leaves' latency difference and 5% of the clock path below
# their common buffer. The next leaf is therefore one whose latency at FF
# is at most 4 ps above the last one's, which leaves about 7 ps for the
# derates once the hold margin below is taken.
export SCAN_LEAF_SKEW    = 4

# HOLD REPAIR
# The margins cover what the estimate at global route missed against the
# extracted layout, measured at FF on the routed layout by mode: 0.4 ps on
# the worst functional end and 0.5 ps on the worst shift end. Hold repair
# may use the kit's delay cells, which the DONT_USE_CELLS pattern *xp* bars
# for every other step; they are freed by name.
export HOLD_MARGIN_FUNC  = 3
export HOLD_MARGIN_SHIFT = 3
export HOLD_CELLS        = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# GLOBAL AND DETAILED ROUTE
export ROUTE_THREADS     = 8
export GRT_SETUP_MARGIN  = 5
export DRT_END_ITERATION = 64
export MACRO_PIN_LAYER   = M4
export DRT_MORE_CALLS    = 2
export DRT_TIME_LIMIT    = 600

# FINISH
# Plain fillers only, so every gap of a row is closed without decap leakage.
# The filler placer wants them in both threshold flavours that the rows hold.
export FILL_CELLS        = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export GDS_FILES         = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY   = fakeregfile_128x64
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
