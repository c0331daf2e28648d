# detailed route of a metal-only change: antenna faults are mended by metal
# bridges alone, since no cell may be added
proc metal_only_route_options {} {
    list -bridge_antennas
}
