# PORT-REGISTER CLOCK ARRIVALS
# The core clock's arrival at every register on an ISP or fabric port path,
# against the register that the port delays refer to, at SS, TT and FF, one
# corner per session. The routed database and the sign-off's parasitics are
# only read, so they are no prerequisites. With PORT_ARRIVALS_REFERENCES
# set to the sign-off's functional timing folder, the reference is the one
# that its constraints name at each corner; left empty, it is picked by the
# sign-off's rule in the session. PORT_ARRIVALS_DERATES=0 times the same
# reference without derates.
PORT_ARRIVALS_ODB ?= $(FAST)/11_finish.odb
PORT_ARRIVALS_SIGNOFF ?= build/signoff-fast
PORT_ARRIVALS_PARASITICS ?= $(PORT_ARRIVALS_SIGNOFF)/parasitics
PORT_ARRIVALS_REFERENCES ?= $(PORT_ARRIVALS_SIGNOFF)/timing/func
PORT_ARRIVALS_SDC ?= $(FAST_SDC)
PORT_ARRIVALS_DERATES ?= 1
PORT_ARRIVALS_DIR ?= build/port-arrivals-fast
PORT_ARRIVALS_CORNERS := SS TT FF

# $(call port_arrivals_run,CORNER,FOLDER,PARASITICS,DATABASE,REFERENCES)
port_arrivals_run = PORT_ARRIVALS_CORNER=$1 PORT_ARRIVALS_LIBS="$(subst _SS_,_$1_,$(LIB_FILES))" PORT_ARRIVALS_DIR=$2 \
  PORT_ARRIVALS_SPEF=$3/$1.spef PORT_ARRIVALS_ODB=$4 PORT_ARRIVALS_REFERENCE_SDC=$(if $5,$5/$1/effective.sdc) \
  PORT_ARRIVALS_SDC=$(PORT_ARRIVALS_SDC) PORT_ARRIVALS_DERATES=$(PORT_ARRIVALS_DERATES) \
  $(ROUTER) flow/port_arrivals.tcl > $2/$1.log 2>&1

.PHONY: port-arrivals port-arrivals-fails

port-arrivals: $(PORT_ARRIVALS_CORNERS:%=$(PORT_ARRIVALS_DIR)/%.rpt)

$(PORT_ARRIVALS_DIR)/%.rpt port-arrivals-fails: private override NUM_CORES = 4
$(PORT_ARRIVALS_DIR)/%.rpt: flow/port_arrivals.tcl $(PORT_ARRIVALS_SDC) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(call port_arrivals_run,$*,$(@D),$(PORT_ARRIVALS_PARASITICS),$(PORT_ARRIVALS_ODB),$(PORT_ARRIVALS_REFERENCES)); \
	  status=$$?; grep -h '^PORTS ' $(@D)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -3 $(@D)/$*.log; rm -f $@; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(@D)/$*.log; then rm -f $@; exit 1; fi

# BAD INPUTS
# Each must stop the report with its own message: an empty parasitics file,
# a missing database, and sign-off constraints that give the ports no
# reference pin (as written before the tree). The last case, parasitics of
# one net alone, needs the routed database.
PORT_ARRIVALS_CASES := build/port-arrivals-cases

port-arrivals-fails:
	@rm -rf $(PORT_ARRIVALS_CASES)
	@mkdir -p $(addprefix $(PORT_ARRIVALS_CASES)/,empty-spef bare-spef one-net-spef empty missing unreferenced one-net)
	@: > $(PORT_ARRIVALS_CASES)/empty-spef/SS.spef
	@cp $(CASES)/port_arrivals/bare.spef $(PORT_ARRIVALS_CASES)/bare-spef/SS.spef
	@cp $(CASES)/port_arrivals/one_net.spef $(PORT_ARRIVALS_CASES)/one-net-spef/SS.spef
	@$(call expect_failure,$(call port_arrivals_run,SS,$(PORT_ARRIVALS_CASES)/empty,$(PORT_ARRIVALS_CASES)/empty-spef,$(PORT_ARRIVALS_ODB)))
	@grep '^PORTS ERROR empty parasitics' $(PORT_ARRIVALS_CASES)/empty/SS.log
	@$(call expect_failure,$(call port_arrivals_run,SS,$(PORT_ARRIVALS_CASES)/missing,$(PORT_ARRIVALS_CASES)/bare-spef,$(PORT_ARRIVALS_CASES)/missing.odb))
	@grep '^PORTS ERROR no database' $(PORT_ARRIVALS_CASES)/missing/SS.log
	@$(call expect_failure,$(call port_arrivals_run,SS,$(PORT_ARRIVALS_CASES)/unreferenced,$(PORT_ARRIVALS_PARASITICS),$(PORT_ARRIVALS_ODB),$(CASES)/port_arrivals))
	@grep '^PORTS ERROR no reference found' $(PORT_ARRIVALS_CASES)/unreferenced/SS.log
	@$(call expect_failure,$(call port_arrivals_run,SS,$(PORT_ARRIVALS_CASES)/one-net,$(PORT_ARRIVALS_CASES)/one-net-spef,$(PORT_ARRIVALS_ODB)))
	@grep '^PORTS ERROR parasitics incomplete' $(PORT_ARRIVALS_CASES)/one-net/SS.log
	@echo "port-arrivals-fails: the report stopped on each of its four bad inputs, as it must"
