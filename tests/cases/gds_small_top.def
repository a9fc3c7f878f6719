# gds_small_top.def : a level above gds_small.def for the GDS stream checks
# Written for tests/test_gds.py. Two copies of gds_small, one mirrored, as
# hardened blocks, a kit cell that the block also holds, and a net through
# VIA12 and a via of this DEF named as the block's own, so that via cells of
# the same name meet in the merge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
VIAS 1 ;
    - via1_small + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 3 ;
    - blk0 gds_small + FIXED ( 0 0 ) N ;
    - blk1 gds_small + FIXED ( 40000 0 ) FN ;
    - u9 INVx1_ASAP7_75t_R + PLACED ( 35100 270 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 34000 540 ) ( 38000 540 )
      NEW M2 0 + SHAPE STRIPE ( 35000 540 ) via1_small ;
END SPECIALNETS
NETS 1 ;
    - n9 ( u9 Y ) + USE SIGNAL
      + ROUTED M2 ( 35262 405 ) ( 36000 * )
      NEW M1 ( 35262 405 ) VIA12 ;
END NETS
END DESIGN
