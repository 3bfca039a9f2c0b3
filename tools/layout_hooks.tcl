# ROUTE CLOSING
# The router's own commands that the layout stages in flow/ call by these
# names. Each returns a count, and zero passes.
proc close_route {} {
  return [finish_route]
}

proc wiring_faults {} {
  return [check_wiring]
}

proc route_violations {report} {
  detailed_route -check_only -output_drc $report
  return [drt::detailed_route_num_drvs]
}
