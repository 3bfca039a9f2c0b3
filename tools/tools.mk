# Included by the top Makefile. Every command of the synthesis, equivalence
# and simulation tools is here, so a change of tools stays in this folder.

THREADS ?= 4
DESKEW_DEPTH ?= 24
ASAP7 := /opt/orfs/flow/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/llb_bridge.v
SYNTH = gatesyn tools/synth.tcl

$(SYNTH_NETLIST): design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(SYNTH_DIR)/files.txt
	$(SYNTH) $(SYNTH_DIR) $(SYNTH_DIR)/files.txt constraints/func.sdc DESKEW_DEPTH=$(DESKEW_DEPTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The checker refuses inputs reached through a link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
# EQ_NETLIST selects the netlist: the synthesized one, or the placed one after
# scan insertion. Scan outputs are removed from both sides, and scan_en is
# held at 0 by the job.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= build/eq
EQ_PREFIX ?= build/eq
EQ_GOLDEN_X ?= dont_care
EQ_LIBS := $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(ASAP7_LIB)/asap7sc7p5t_$(group).lib.gz)) \
  $(ASAP7_LIB)/fakeregfile_128x64.lib
EQCHECK = eqcheck
EQ_REF = gatesyn ref

.PHONY: eq
eq: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REF) --top llb_bridge $(addprefix --lib ,$(EQ_LIBS)) -G DESKEW_DEPTH=$(DESKEW_DEPTH) \
	  --remove-port scan_out --ignore-assertions --threads $(THREADS) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/remove_port.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(EQ_LIBS),"$(lib)",)|' -e 's|,\]|]|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@GOLDEN_X@|$(EQ_GOLDEN_X)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && /usr/bin/time -f 'eqcheck %e s' $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck.out; exit $$status

# STRICT UNKNOWNS
# The proofs of the synthesized netlists with every unknown of the RTL as a
# free input, outside CI. At DESKEW_DEPTH 24 each ends without an answer,
# which fails the target.
.PHONY: eq-strict
eq-strict:
	@status=0; \
	$(MAKE) --no-print-directory eq EQ_GOLDEN_X=free EQ_DIR=build/eq-strict || status=1; \
	for level in compact fast metal; do \
	  $(MAKE) --no-print-directory $$level-eq EQ_GOLDEN_X=free EQ_PREFIX=build/eq-strict || status=1; \
	done; exit $$status

# SIMULATION
# Four-state, compiled and run in one step. A netlist runs with cell models
# written from the slow Liberty, without delays; the clock gate takes its
# model from rtl/models, since Liberty does not give its function.
SIM = poppy sim
SIM_ARGS = --threads $(THREADS)
CELL_MODELS := $(SYNTH_DIR)/cell_models.v

$(CELL_MODELS):
	mkdir -p $(SYNTH_DIR)
	gatesyn models $(addprefix --lib ,$(filter-out %fakeregfile_128x64.lib,$(EQ_LIBS))) -o $@

GATE_SIM_ARGS = $(CELL_MODELS) rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeregfile_128x64.sv
