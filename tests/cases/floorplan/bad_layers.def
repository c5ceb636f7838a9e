VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lacewing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2380000 3332000 ) ;
ROW ROW_0 CoreSite 349920 351540 N DO 3500 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_first sg13g2_inv_1 + PLACED ( 700000 600000 ) N ;
    - u_second sg13g2_inv_1 + PLACED ( 900000 600000 ) N ;
    - u_third sg13g2_inv_1 + PLACED ( 1100000 600000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - net_low ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED Metal2 ( 700240 600000 ) ( * 610000 ) Via2_YX
      NEW Metal3 ( 700240 610000 ) ( 900240 * ) Via2_YX
      NEW Metal2 ( 900240 610000 ) ( * 600000 ) ;
    - net_high ( u_second Y ) ( u_third A ) + USE SIGNAL
      + ROUTED Metal5 ( 900240 600000 ) ( 910000 * ) TopVia1EWNS
      NEW TopMetal1 ( 910000 600000 ) ( 1100240 * ) ;
END NETS
END DESIGN
