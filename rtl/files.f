rtl/sgw_sync.v
rtl/sgw_reset_sync.v
rtl/sgw_clock_gate.v
rtl/sgw_sram_512x64.v
rtl/sgw_metal_revision.v
rtl/sgw_ingress.v
rtl/sgw_route.v
rtl/sgw_dispatch.v
rtl/sgw_extract.v
rtl/sgw_insert.v
rtl/sgw_lane.v
rtl/sgw_image_bank.v
rtl/sgw_image_xbar.v
rtl/sgw_egress.v
rtl/sgw_regs.v
rtl/sgw_cdc.v
rtl/sgw_ahb.v
rtl/baize_sgw.v
