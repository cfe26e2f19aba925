VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gated_leaf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 201600 113400 ) ;

COMPONENTS 8 ;
    - divider sg13g2_dfrbpq_1 + PLACED ( 9600 52920 ) N ;
    - gate_open sg13g2_slgcp_1 + PLACED ( 38400 52920 ) N ;
    - gate_divided sg13g2_slgcp_1 + PLACED ( 67200 52920 ) N ;
    - gate_swapped sg13g2_slgcp_1 + PLACED ( 96000 52920 ) N ;
    - flop_0 sg13g2_dfrbpq_1 + PLACED ( 124800 52920 ) N ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 153600 52920 ) N ;
    - flop_2 sg13g2_dfrbpq_1 + PLACED ( 124800 90720 ) N ;
    - flop_3 sg13g2_dfrbpq_1 + PLACED ( 153600 90720 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 )
      + PLACED ( 10080 0 ) N ;
END PINS

NETS 6 ;
    - clk ( PIN clk ) ( divider CLK ) ( gate_open CLK ) ( gate_swapped GATE ) + USE CLOCK ;
    - divided ( divider Q ) ( gate_divided CLK ) ;
    - enable ( flop_0 Q ) ( gate_swapped CLK ) ;
    - gclk_open ( gate_open GCLK ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK ;
    - gclk_divided ( gate_divided GCLK ) ( flop_2 CLK ) + USE CLOCK ;
    - gclk_swapped ( gate_swapped GCLK ) ( flop_3 CLK ) + USE CLOCK ;
END NETS

END DESIGN
