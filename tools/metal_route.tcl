# Router hooks of the metal revisions

namespace eval metal {}

# Keep the given nets on a range of routing layers
proc metal::route_layers {nets low high} {
  set_net_routing -layers $low-$high $nets
}

# Route in detail, mending antennas with metal alone, since a diode would be a new cell
proc metal::detailed_route {drc_report} {
  ::detailed_route -output_drc $drc_report -droute_end_iter 64 -bridge_antennas -verbose 1
}

# Count the router's violations on a routed layout without routing
proc metal::route_violations {drc_report} {
  ::detailed_route -check_only -output_drc $drc_report -verbose 0
  set stream [open $drc_report]
  set violations [regexp -all {violation type} [read $stream]]
  close $stream
  return $violations
}
