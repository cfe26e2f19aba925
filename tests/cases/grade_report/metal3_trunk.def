VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 113400 ) ;

NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 160 SPACING 180
      + LAYER Metal2 WIDTH 200 SPACING 210
      + LAYER Metal3 WIDTH 200 SPACING 210
      + LAYER Metal4 WIDTH 400 SPACING 240
      + LAYER Metal5 WIDTH 400 SPACING 240
      + LAYER TopMetal1 WIDTH 1640 SPACING 1640
      + LAYER TopMetal2 WIDTH 2000 SPACING 2000
    ;
END NONDEFAULTRULES

COMPONENTS 5 ;
    - root sg13g2_buf_16 + PLACED ( 19680 52920 ) N ;
    - branch_0 sg13g2_buf_8 + PLACED ( 99840 18900 ) N ;
    - branch_1 sg13g2_buf_8 + PLACED ( 99840 86940 ) N ;
    - flop_0 sg13g2_dfrbpq_1 + PLACED ( 120000 18900 ) N ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 120000 86940 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal4 ( -200 0 ) ( 200 400 )
      + PLACED ( 20160 0 ) N ;
END PINS

NETS 4 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 20160 0 ) ( * 54600 ) ;
    - clk_trunk ( root X ) ( branch_0 A ) ( branch_1 A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 36000 54600 ) ( 100800 * )
      NEW Metal4 ( 100800 20600 ) ( * 88600 )
      NEW Metal4 TAPER ( 100800 88600 ) ( 101600 * ) ;
    - clk_leaf_0 ( branch_0 X ) ( flop_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 105120 20600 ) ( * 22400 ) ( 120960 * ) ;
    - clk_leaf_1 ( branch_1 X ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 105120 88600 ) ( * 90400 ) ( 120960 * ) ;
END NETS

END DESIGN
