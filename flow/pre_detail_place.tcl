# HCLK REGION MEMBERS
# Buffers that placement's repair put on nets of the hclk registers join their region before they
# are legalized.
source [file join [file dirname [info script]] hclk_group.tcl]
utl::info FLW 958 "[join_hclk_region] repair cells of the hclk registers join their region."
