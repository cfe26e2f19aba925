/^ *RM_IHPSG13_1P_512x64_c2_bm_bist \\u_image_bank_3\.u_macro /,/);/d
