# ECO REPAIR
# Timing, slew and load repair of a routed design on extracted parasitics.
# The router's own command extracts, repairs, routes the changed nets,
# extracts again, and takes back a round that made timing worse.
proc repair_extracted {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin
}
