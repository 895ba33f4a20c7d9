# Standard-cell and SRAM Liberty files of one corner

array set cell_lib {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
}
set cell_liberty $::env(LIB_DIR)/$cell_lib($corner).lib
set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_lib($corner).lib
