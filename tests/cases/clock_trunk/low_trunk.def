# =============================================================================
# low_trunk.def - core_clk trunk on M4, root mux at the north edge
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frltx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 231552 144720 ) ;
COMPONENTS 3 ;
    - core_clk_buffer BUFx12f_ASAP7_75t_L + PLACED ( 115200 142000 ) N ;
    - root_mux OA222x2_ASAP7_75t_L + PLACED ( 115200 140400 ) N ;
    - clkbuf_0 BUFx16f_ASAP7_75t_L + PLACED ( 115200 120000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( core_clk_buffer A ) + USE CLOCK ;
    - core_clk_buffered ( core_clk_buffer Y ) ( root_mux B2 ) ( root_mux C2 ) + USE CLOCK
      + ROUTED M4 ( 115200 142000 ) ( * 140400 ) ;
    - clknet_0 ( root_mux Y ) ( clkbuf_0 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M4 ( 115200 140400 ) ( * 120000 ) ;
END NETS
END DESIGN
