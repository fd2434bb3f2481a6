# laypnr: opens, dead ends and rings of the routed wiring, by metal alone (check_wiring), for the
# ECO route and its read-back; returns the fault count
proc wiring_faults {} {
  check_wiring
}
