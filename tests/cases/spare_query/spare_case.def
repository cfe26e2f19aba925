VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 120960 ) ( 120000 120960 ) ( 120000 60480 ) ( 240000 60480 ) ( 240000 0 ) ;

ROW ROW_1 CoreSite 4800 3780 N DO 480 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 7560 FS DO 480 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 11340 N DO 480 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 15120 FS DO 480 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 18900 N DO 480 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 22680 FS DO 480 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 26460 N DO 480 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 30240 FS DO 480 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 34020 N DO 480 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 37800 FS DO 480 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 41580 N DO 480 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 45360 FS DO 480 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 49140 N DO 480 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 52920 FS DO 480 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 56700 N DO 480 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 60480 FS DO 230 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 64260 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 68040 FS DO 230 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 71820 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 75600 FS DO 230 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 79380 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 83160 FS DO 230 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 86940 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 90720 FS DO 230 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 94500 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 98280 FS DO 230 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 102060 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 105840 FS DO 230 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 109620 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 113400 FS DO 230 BY 1 STEP 480 0 ;

COMPONENTS 28 ;
    - core_flop_0 sg13g2_sdfrbp_1 + PLACED ( 60000 26460 ) N ;
    - u_logic sg13g2_nand2_1 + PLACED ( 80160 26460 ) N ;
    - u_out sg13g2_buf_1 + PLACED ( 90240 30240 ) FS ;
    - hold_buffer sg13g2_dlygate4sd3_1 + PLACED ( 120000 18900 ) N ;
    - scan_out_buffer sg13g2_buf_1 + PLACED ( 230400 49140 ) N ;
    - eco_revision.g_bit\[0\].u_high sg13g2_tiehi + PLACED ( 10080 109620 ) N ;
    - eco_revision.g_bit\[0\].u_low sg13g2_tielo + PLACED ( 12000 109620 ) N ;
    - eco_spare_000_tie_high sg13g2_tiehi + PLACED ( 20160 11340 ) N ;
    - eco_spare_000_tie_low sg13g2_tielo + PLACED ( 22080 11340 ) N ;
    - eco_spare_000_nand2_0 sg13g2_nand2_1 + PLACED ( 24000 11340 ) N ;
    - eco_spare_000_inv_0 sg13g2_inv_1 + PLACED ( 25920 11340 ) N ;
    - eco_spare_000_flop_0 sg13g2_sdfrbp_1 + PLACED ( 20160 15120 ) FS ;
    - eco_spare_001_tie_high sg13g2_tiehi + PLACED ( 200160 11340 ) N ;
    - eco_spare_001_tie_low sg13g2_tielo + PLACED ( 202080 11340 ) N ;
    - eco_spare_001_nor2_0 sg13g2_nor2_1 + PLACED ( 204000 11340 ) N ;
    - eco_spare_001_a21oi_0 sg13g2_a21oi_1 + PLACED ( 205920 11340 ) N ;
    - eco_spare_001_flop_0 sg13g2_sdfrbp_1 + PLACED ( 200160 15120 ) FS ;
    - eco_spare_002_tie_high sg13g2_tiehi + PLACED ( 40320 94500 ) N ;
    - eco_spare_002_tie_low sg13g2_tielo + PLACED ( 42240 94500 ) N ;
    - eco_spare_002_nand2_0 sg13g2_nand2_1 + PLACED ( 44160 94500 ) N ;
    - eco_spare_002_nand2_1 sg13g2_nand2_1 + PLACED ( 46080 94500 ) N ;
    - eco_spare_002_mux2_0 sg13g2_mux2_1 + PLACED ( 48000 94500 ) N ;
    - eco_spare_002_flop_0 sg13g2_sdfrbp_1 + PLACED ( 40320 98280 ) FS ;
    - eco_spare_003_tie_high sg13g2_tiehi + PLACED ( 110400 30240 ) FS ;
    - eco_spare_003_tie_low sg13g2_tielo + PLACED ( 112320 30240 ) FS ;
    - eco_spare_003_xor2_0 sg13g2_xor2_1 + PLACED ( 114240 30240 ) FS ;
    - eco_spare_003_buf_0 sg13g2_buf_1 + PLACED ( 118080 30240 ) FS ;
    - eco_spare_003_flop_0 sg13g2_sdfrbp_1 + PLACED ( 110400 34020 ) N ;
END COMPONENTS

PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 30240 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 40320 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 50400 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 60480 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 70560 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 90720 0 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 230880 0 ) N ;
END PINS

NETS 26 ;
    - clk ( PIN clk ) ( core_flop_0 CLK ) ( eco_spare_000_flop_0 CLK ) ( eco_spare_001_flop_0 CLK )
      ( eco_spare_002_flop_0 CLK ) ( eco_spare_003_flop_0 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( core_flop_0 RESET_B ) ( eco_spare_000_flop_0 RESET_B ) ( eco_spare_001_flop_0 RESET_B )
      ( eco_spare_002_flop_0 RESET_B ) ( eco_spare_003_flop_0 RESET_B ) ;
    - scan_en ( PIN scan_en ) ( core_flop_0 SCE ) ( eco_spare_000_flop_0 SCE ) ( eco_spare_001_flop_0 SCE )
      ( eco_spare_002_flop_0 SCE ) ( eco_spare_003_flop_0 SCE ) ;
    - scan_in ( PIN scan_in ) ( core_flop_0 SCD ) ;
    - data_in ( PIN data_in ) ( core_flop_0 D ) ;
    - core_q ( core_flop_0 Q ) ( u_logic A ) ( eco_spare_000_flop_0 SCD ) ;
    - revision_high_0 ( eco_revision.g_bit\[0\].u_high L_HI ) ( u_logic B ) ;
    - revision_low_0 ( eco_revision.g_bit\[0\].u_low L_LO ) ;
    - logic_y ( u_logic Y ) ( eco_spare_002_nand2_0 A ) ( eco_spare_003_flop_0 D ) ;
    - fix_y ( eco_spare_002_nand2_0 Y ) ( u_out A ) ;
    - data_out ( u_out X ) ( PIN data_out ) ;
    - scan_0 ( eco_spare_000_flop_0 Q ) ( hold_buffer A ) ;
    - scan_1 ( hold_buffer X ) ( eco_spare_001_flop_0 SCD ) ;
    - scan_2 ( eco_spare_001_flop_0 Q ) ( eco_spare_002_flop_0 SCD ) ;
    - scan_3 ( eco_spare_002_flop_0 Q ) ( eco_spare_003_flop_0 SCD ) ;
    - scan_4 ( eco_spare_003_flop_0 Q ) ( scan_out_buffer A ) ;
    - scan_out ( scan_out_buffer X ) ( PIN scan_out ) ;
    - eco_spare_000_high ( eco_spare_000_tie_high L_HI ) ( eco_spare_000_nand2_0 A ) ( eco_spare_000_nand2_0 B ) ;
    - eco_spare_000_low ( eco_spare_000_tie_low L_LO ) ( eco_spare_000_inv_0 A ) ( eco_spare_000_flop_0 D ) ;
    - eco_spare_001_high ( eco_spare_001_tie_high L_HI ) ( eco_spare_001_a21oi_0 A1 ) ;
    - eco_spare_001_low ( eco_spare_001_tie_low L_LO ) ( eco_spare_001_nor2_0 A ) ( eco_spare_001_nor2_0 B )
      ( eco_spare_001_a21oi_0 A2 ) ( eco_spare_001_a21oi_0 B1 ) ( eco_spare_001_flop_0 D ) ;
    - eco_spare_001_nor2_0_y ( eco_spare_001_nor2_0 Y ) ;
    - eco_spare_002_high ( eco_spare_002_tie_high L_HI ) ( eco_spare_002_nand2_0 B ) ( eco_spare_002_nand2_1 A )
      ( eco_spare_002_nand2_1 B ) ;
    - eco_spare_002_low ( eco_spare_002_tie_low L_LO ) ( eco_spare_002_mux2_0 A0 ) ( eco_spare_002_mux2_0 A1 )
      ( eco_spare_002_mux2_0 S ) ( eco_spare_002_flop_0 D ) ;
    - eco_spare_003_high ( eco_spare_003_tie_high L_HI ) ( eco_spare_003_xor2_0 A ) ;
    - eco_spare_003_low ( eco_spare_003_tie_low L_LO ) ( eco_spare_003_xor2_0 B ) ( eco_spare_003_buf_0 A ) ;
END NETS

END DESIGN
