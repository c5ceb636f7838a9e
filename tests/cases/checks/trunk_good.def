VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
NONDEFAULTRULES 1 ;
    - clock_double
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u_pad_adc_clk sg13g2_IOPadIn + FIXED ( 0 100000 ) FW ;
    - clkbuf_0 sg13g2_buf_16 + PLACED ( 250000 100000 ) N ;
    - clkbuf_1 sg13g2_buf_16 + PLACED ( 250000 200000 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_core ( u_pad_adc_clk p2c ) ( clkbuf_0 A ) ( clkbuf_1 A ) + USE CLOCK
      + ROUTED Metal2 ( 180000 100000 ) ( 250000 * ) Via1_DC1L
      NEW Metal1 ( 250000 100000 ) ( 252000 * )
      NEW Metal1 ( 252000 100000 ) RECT ( -100 -100 100 100 )
      NEW Metal2 ( 250000 100000 ) ( * 200000 ) Via1_DC1L
      + NONDEFAULTRULE clock_double ;
    - data_0 + USE SIGNAL
      + ROUTED Metal2 ( 200000 100800 ) ( 240000 * ) ;
END NETS
END DESIGN
