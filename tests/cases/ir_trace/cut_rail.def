VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 5 ;
    - via1_2_4000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via2_3_4000_440_1_2_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via3_4_4000_440_1_2_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 2  ;
    - via4_5_4000_440_1_2_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via5_6_4000_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 1370 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 3 ;
    - leaf_hclk sg13g2_buf_2 + PLACED ( 8000 7560 ) N ;
    - leaf_core_clk sg13g2_buf_2 + PLACED ( 23000 3780 ) FS ;
    - scan_en_buffer sg13g2_buf_1 + PLACED ( 29000 7560 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 26000 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 26500 7560 ) ( 40000 7560 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 7560 ) via1_2_4000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 7560 ) via2_3_4000_440_1_2_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 20000 7560 ) via3_4_4000_440_1_2_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 20000 7560 ) via4_5_4000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 7560 ) via5_6_4000_440_1_2_840_840 ;
END SPECIALNETS
NETS 6 ;
    - hclk ( leaf_hclk A ) ;
    - hclk_leaf ( leaf_hclk X ) ;
    - core_clk ( leaf_core_clk A ) ;
    - core_clk_leaf ( leaf_core_clk X ) ;
    - scan_en ( scan_en_buffer A ) ;
    - scan_en_leaf ( scan_en_buffer X ) ;
END NETS
END DESIGN
