# ANTENNAS WITH A MARGIN
# The router's own antenna check passes a net at the limit that sign-off's check reads just over it
# (200.03 against 200 on a long Metal4 run into an SRAM address pin), so nets within 10% of the
# limit get diodes here and the router runs again on what changed.
if {[repair_antennas -ratio_margin 10]} {
    detailed_route {*}$::all_args
}
