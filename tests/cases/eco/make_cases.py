#!/usr/bin/env python3
"""Writes DEF pairs for scripts/eco_compare.py: before.def, the good case and one file per bad case."""

import os
import sys

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 50 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via1_2_stripe + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 2 ;
    - u_first {first_master} + PLACED ( 9600 3780 ) N ;
    - u_second sg13g2_buf_1 + PLACED ( {second_x} 3780 ) {second_orient} ;
END COMPONENTS
PINS 1 ;
    - clk_in + NET clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( {pin_x} 39700 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 28800 7560 )
      NEW Metal2 2000 + SHAPE STRIPE ( 20000 3000 ) ( 20000 12000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 7560 ) via1_2_stripe{base} ;
END SPECIALNETS
NETS 2 ;
    - clk_in ( PIN clk_in ) ( {load} A ) + USE CLOCK
      + ROUTED Metal2 ( 14880 39700 ) ( 14880 30000 )
      NEW Metal3 ( 14880 30000 ) ( 10080 30000 )
      NEW Metal2 ( 14880 30000 ) {via2}
      NEW Metal2 ( 10080 30000 ) ( 10080 5670 ){jog}
      NEW Metal2 ( 10080 30000 ) {via2}
      NEW Metal1 ( 10080 5670 ) {via1} ;
    - net_out ( u_first X ) ( u_second A ) + USE SIGNAL
      + ROUTED Metal1 ( 11040 5670 ) ( 11040 6090 )
      NEW Metal2 ( 11040 6090 ) ( 14400 6090 ) ( 14400 5670 )
      NEW Metal1 ( 11040 6090 ) Via1_XY
      NEW Metal1 ( 14400 5670 ) Via1_XY ;
END NETS
END DESIGN
"""

BEFORE = dict(first_master="sg13g2_buf_1", second_x="13920", second_orient="FS", pin_x="14880",
              load="u_first", via1="Via1_XY", via2="Via2_YX", jog="", base="")

# Both trunk vias become the kit's double-cut vias and the Metal2 wire gets a jog.
GOOD = dict(BEFORE, via1="Via1_DC1L", via2="Via2_DC1L",
            jog="\n      NEW Metal2 ( 10080 20000 ) ( 10560 20000 ) ( 10560 19000 )")

BAD = {
    "moved": dict(GOOD, second_x="14400"),
    "flipped": dict(GOOD, second_orient="N"),
    "remastered": dict(GOOD, first_master="sg13g2_buf_2"),
    "base": dict(GOOD, base="\n      + RECT GatPoly ( 20000 5000 ) ( 20130 9000 )"),
    "port": dict(GOOD, pin_x="15360"),
    "rewired": dict(GOOD, load="u_second"),
    "unknown_via": dict(GOOD, via2="Via2_DC9X"),
}


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, values in [("before", BEFORE), ("good", GOOD)] + list(BAD.items()):
        with open(os.path.join(folder, f"{name}.def"), "w") as stream:
            stream.write(DEF.format(**values))


if __name__ == "__main__":
    main()
