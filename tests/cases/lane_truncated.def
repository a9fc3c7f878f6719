# ============================================================================
# lane_truncated.def : lane DEF cut short inside its components
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115500 82500 ) ;

ROW ROW_0   asap7sc7p5t 2160 2160  N  DO 2058 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2160 56160 N  DO 2058 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2160 56430 FS DO 2058 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2160 56700 N  DO 2058 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2160 56970 FS DO 2058 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 2160 79920 N  DO 2058 BY 1 STEP 54 0 ;

COMPONENTS 73 ;
- u_segbuf0 fakeram7_64x256 + FIXED ( 6000 6000 ) N + HALO 2000 2000 2000 2000 ;
- u_segbuf1 fakeram7_64x256 + FIXED ( 43000 6000 ) N + HALO 2000 2000 2000 2000 ;
- u_bank0 fakeram7_128x64 + FIXED ( 79000 6000 ) N + HALO 2000 2000 2000 2000 ;
- u_bank1 fakeram7_128x64 + FIXED ( 95720 6000 ) FN + HALO 2000 2000 2000 2000 ;
- u_bank2 fakeram7_128x64 + FIXED ( 79000 31000 ) N + HALO 2000 2000 2000 2000 ;
- u_bank3 fakeram7_128x64 + FIXED ( 95720 31000 ) FN + HALO 2000 2000 2000 2000 ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 113184 2160 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 2160 56160 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 113184 56160 ) N ;
- TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 2160 56430 ) FS ;
- TAP_5 TAPCELL_ASAP7_75t_R + FIXED ( 113184 56430 ) FS ;
- TAP_6 TAPCELL_ASAP7_75t_R + FIXED ( 2160 56700 ) N ;
- TAP_7 TAPCELL_ASAP7_75t_R + FIXED ( 113184 56700 ) N ;
- TAP_8 TAPCELL_ASAP7_75t_R + FIXED ( 2160 56970 ) FS ;
- TAP_9 TAPCELL_ASAP7_75t_R + FIXED ( 113184 56970 ) FS ;
- TAP_10 TAPCELL_ASAP7_75t_R + FIXED ( 2160 79920 ) N ;
- TAP_11 TAPCELL_ASAP7_75t_R + FIXED ( 113184 79920 ) N ;
- u_scan_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 56160 ) N ;
- u_scan_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 11556 56160 ) N ;
- u_scan_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 13068 56160 ) N ;
- u_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 14580 56160 ) N ;
- u_scanbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 15984 56160 ) N ;
- u_scan_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 56430 ) FS ;
- u_scan_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 11556 56430 ) FS ;
- u_scan_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 13068 56430 ) FS ;
- u_lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 14580 56430 ) FS ;
- u_scan_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 56700 ) N ;
- u_scan_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 11556 56700 ) N ;
- u_scan_2_2 SDFHx1_ASAP7_75t_R + PLACED ( 13068 56700 ) N ;
- u_lockup_2 DLLx1_ASAP7_75t_R + PLACED ( 14580 56700 ) N ;
- u_scan_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 56970 ) FS ;
- u_scan_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 11556 56970 ) FS ;
- u_scan_3_2 SDFHx1_ASAP7_75t_R + PLACED ( 13068 56970 ) FS ;
- u_lockup_3 DLLx1_ASAP7_75t_R + PLACED ( 14580 56970 ) FS ;
