# ROUTE UPDATE
# laypnr's incremental update prints no congestion table. It names gcell edges with more wires than free tracks
# in GRT-9016 and edges over the adjusted capacity alone in GRT-9010, so only the first counts as overflow.
proc route_update_overflow {log} {
  return [regexp -all -line {^\[WARNING GRT-9016\]} $log]
}
