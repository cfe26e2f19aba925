# The writer of a view in a session that already holds the slow corner's cells.
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source flow/handoff_views.tcl
