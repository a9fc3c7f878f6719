# gds_small.def : a small routed level for the GDS stream checks
# Written for tests/test_gds.py. Three kit cells of two flavours, an SRAM
# with no layout, a port, a signal net routed through the technology LEF's
# VIA12 and VIA23, and a supply net with a via of this DEF placed three
# times by one DO statement. Positions follow the kit's rows; the wiring is
# not meant to be electrically right.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
VIAS 1 ;
    - via1_small + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 540 540 ) FS ;
    - ram fakeram7_128x64 + FIXED ( 8000 4000 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 6000 540 )
      NEW M2 0 + SHAPE STRIPE ( 1000 540 ) via1_small DO 3 BY 1 STEP 1000 0 ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED M3 ( 0 1000 ) ( 702 * )
      NEW M2 ( 702 1000 ) VIA23 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 702 405 ) ( 1782 * )
      NEW M1 ( 702 405 ) VIA12
      NEW M1 ( 1782 405 ) VIA12 ;
END NETS
END DESIGN
