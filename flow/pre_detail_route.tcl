# GLOBAL ROUTE AGAIN
# The repairs after global routing are routed incrementally, which left a few gcell edges over
# their capacity. The final netlist is routed globally once more, in full, with the same layers
# and reserves, and the detailed router follows these guides. Antennas are repaired on them with
# a margin of 10%, because sign-off's check read 200.03 against 200 on a net that the router's own
# check had passed.
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
repair_antennas -ratio_margin 10

# FILL
# Plain fill cells go in before the wires, so that the router sees their rails.
filler_placement $::env(FILL_CELLS)
check_placement
