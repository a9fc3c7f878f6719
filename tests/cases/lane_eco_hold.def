# ============================================================================
# lane_eco_hold.def : lane with too much hold-buffer area, most of it ECO cells
# ============================================================================
# lane_hold.def with hold3 to hold11 named eco_hold_3 to eco_hold_11 and hold12
# named eco_hold_1122, as the flow's ECO stages name their hold cells (insert_buffer
# may add digits): 11.7% of the cell area, of which 1.1% is in hold<number>.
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

COMPONENTS 83 ;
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
- u_scan_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 39960 56160 ) N ;
- u_scan_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 41472 56160 ) N ;
- u_scan_4_2 SDFHx1_ASAP7_75t_R + PLACED ( 42984 56160 ) N ;
- u_lockup_4 DLLx1_ASAP7_75t_R + PLACED ( 44496 56160 ) N ;
- u_scan_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 39960 56430 ) FS ;
- u_scan_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 41472 56430 ) FS ;
- u_scan_5_2 SDFHx1_ASAP7_75t_R + PLACED ( 42984 56430 ) FS ;
- u_lockup_5 DLLx1_ASAP7_75t_R + PLACED ( 44496 56430 ) FS ;
- u_scan_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 39960 56700 ) N ;
- u_scan_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 41472 56700 ) N ;
- u_scan_6_2 SDFHx1_ASAP7_75t_R + PLACED ( 42984 56700 ) N ;
- u_lockup_6 DLLx1_ASAP7_75t_R + PLACED ( 44496 56700 ) N ;
- u_scan_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 39960 56970 ) FS ;
- u_scan_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 41472 56970 ) FS ;
- u_scan_7_2 SDFHx1_ASAP7_75t_R + PLACED ( 42984 56970 ) FS ;
- u_lockup_7 DLLx1_ASAP7_75t_R + PLACED ( 44496 56970 ) FS ;
- u_logic_00 NAND2xp5_ASAP7_75t_SL + PLACED ( 72360 56160 ) N ;
- u_logic_01 NOR2xp33_ASAP7_75t_SL + PLACED ( 73440 56160 ) N ;
- u_logic_02 INVx1_ASAP7_75t_SL + PLACED ( 74520 56160 ) N ;
- u_logic_03 AND2x2_ASAP7_75t_SL + PLACED ( 75600 56160 ) N ;
- u_logic_04 XOR2xp5_ASAP7_75t_SL + PLACED ( 76680 56160 ) N ;
- u_logic_05 AO21x1_ASAP7_75t_L + PLACED ( 72360 56430 ) FS ;
- u_logic_06 OAI21xp5_ASAP7_75t_L + PLACED ( 73440 56430 ) FS ;
- u_logic_07 OR2x2_ASAP7_75t_L + PLACED ( 74520 56430 ) FS ;
- u_logic_08 AOI22xp5_ASAP7_75t_L + PLACED ( 75600 56430 ) FS ;
- u_logic_09 NAND3xp33_ASAP7_75t_L + PLACED ( 76680 56430 ) FS ;
- u_logic_10 NAND2xp5_ASAP7_75t_L + PLACED ( 72360 56700 ) N ;
- u_logic_11 NOR2xp33_ASAP7_75t_L + PLACED ( 73440 56700 ) N ;
- u_logic_12 INVx1_ASAP7_75t_R + PLACED ( 74520 56700 ) N ;
- u_logic_13 AND2x2_ASAP7_75t_R + PLACED ( 75600 56700 ) N ;
- u_logic_14 XOR2xp5_ASAP7_75t_R + PLACED ( 76680 56700 ) N ;
- u_logic_15 AO21x1_ASAP7_75t_R + PLACED ( 72360 56970 ) FS ;
- u_logic_16 OAI21xp5_ASAP7_75t_R + PLACED ( 73440 56970 ) FS ;
- u_logic_17 OR2x2_ASAP7_75t_R + PLACED ( 74520 56970 ) FS ;
- u_logic_18 AOI22xp5_ASAP7_75t_R + PLACED ( 75600 56970 ) FS ;
- u_logic_19 NAND3xp33_ASAP7_75t_R + PLACED ( 76680 56970 ) FS ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 88560 56700 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 88560 56970 ) FS ;
- eco_hold_3 BUFx6f_ASAP7_75t_R + PLACED ( 89640 56700 ) N ;
- eco_hold_4 BUFx6f_ASAP7_75t_R + PLACED ( 89640 56970 ) FS ;
- eco_hold_5 BUFx6f_ASAP7_75t_R + PLACED ( 90720 56700 ) N ;
- eco_hold_6 BUFx6f_ASAP7_75t_R + PLACED ( 90720 56970 ) FS ;
- eco_hold_7 BUFx6f_ASAP7_75t_R + PLACED ( 91800 56700 ) N ;
- eco_hold_8 BUFx6f_ASAP7_75t_R + PLACED ( 91800 56970 ) FS ;
- eco_hold_9 BUFx6f_ASAP7_75t_R + PLACED ( 92880 56700 ) N ;
- eco_hold_10 BUFx6f_ASAP7_75t_R + PLACED ( 92880 56970 ) FS ;
- eco_hold_11 BUFx6f_ASAP7_75t_R + PLACED ( 93960 56700 ) N ;
- eco_hold_1122 BUFx6f_ASAP7_75t_R + PLACED ( 93960 56970 ) FS ;
END COMPONENTS

PINS 38 ;
- seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 30000 ) N ;
- seg_ready + NET seg_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 31000 ) N ;
- seg_first + NET seg_first + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 32000 ) N ;
- seg_last + NET seg_last + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 33000 ) N ;
- seg_data[0] + NET seg_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 34000 ) N ;
- seg_data[1] + NET seg_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 35000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 41000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 42000 ) N ;
- cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 115500 40000 ) N ;
- cand_ready + NET cand_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 115500 41000 ) N ;
- cand_data[0] + NET cand_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 115500 42000 ) N ;
- cand_data[1] + NET cand_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 115500 43000 ) N ;
- cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 0 ) N ;
- cfg_busy + NET cfg_busy + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 61000 0 ) N ;
- cfg_op[0] + NET cfg_op[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 62000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 70000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 72000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 74000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 76000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 78000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 80000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 82000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 84000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 86000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 88000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 90000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 92000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 94000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 96000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 98000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 100000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 102000 0 ) N ;
- cfg_op[1] + NET cfg_op[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 63000 0 ) N ;
- cfg_rdata[0] + NET cfg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 64000 0 ) N ;
- seg_bytes[0] + NET seg_bytes[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 36000 ) N ;
- seg_tail_len[0] + NET seg_tail_len[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 37000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M6 ( -1000 -72 ) ( 1000 72 ) + FIXED ( 57000 70000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M6 ( -1000 -72 ) ( 1000 72 ) + FIXED ( 57000 71000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER ;
- VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS

NETS 42 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan_0_0 SI ) ;
- chain_0_a ( u_scan_0_0 QN ) ( u_scanbuf_0 A ) ;
- chain_0_b ( u_scanbuf_0 Y ) ( u_scan_0_1 SI ) ( u_logic_12 A ) ;
- chain_0_c ( u_scan_0_1 QN ) ( u_scan_0_2 SI ) ;
- chain_0_d ( u_scan_0_2 QN ) ( u_lockup_0 D ) ;
- scan_out[0] ( u_lockup_0 Q ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_scan_1_0 SI ) ;
- chain_1_a ( u_scan_1_0 QN ) ( u_scan_1_1 SI ) ( u_logic_13 A ) ( u_scan_2_0 D ) ;
- chain_1_b ( u_scan_1_1 QN ) ( u_scan_1_2 SI ) ;
- chain_1_c ( u_scan_1_2 QN ) ( u_lockup_1 D ) ;
- scan_out[1] ( u_lockup_1 Q ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_scan_2_0 SI ) ;
- chain_2_a ( u_scan_2_0 QN ) ( u_scan_2_1 SI ) ;
- chain_2_b ( u_scan_2_1 QN ) ( u_scan_2_2 SI ) ;
- chain_2_c ( u_scan_2_2 QN ) ( u_lockup_2 D ) ;
- scan_out[2] ( u_lockup_2 Q ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_scan_3_0 SI ) ;
- chain_3_a ( u_scan_3_0 QN ) ( u_scan_3_1 SI ) ;
- chain_3_b ( u_scan_3_1 QN ) ( u_scan_3_2 SI ) ;
- chain_3_c ( u_scan_3_2 QN ) ( u_lockup_3 D ) ;
- scan_out[3] ( u_lockup_3 Q ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_scan_4_0 SI ) ;
- chain_4_a ( u_scan_4_0 QN ) ( u_scan_4_1 SI ) ;
- chain_4_b ( u_scan_4_1 QN ) ( u_scan_4_2 SI ) ;
- chain_4_c ( u_scan_4_2 QN ) ( u_lockup_4 D ) ;
- scan_out[4] ( u_lockup_4 Q ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_scan_5_0 SI ) ;
- chain_5_a ( u_scan_5_0 QN ) ( u_scan_5_1 SI ) ;
- chain_5_b ( u_scan_5_1 QN ) ( u_scan_5_2 SI ) ;
- chain_5_c ( u_scan_5_2 QN ) ( u_lockup_5 D ) ;
- scan_out[5] ( u_lockup_5 Q ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_scan_6_0 SI ) ;
- chain_6_a ( u_scan_6_0 QN ) ( u_scan_6_1 SI ) ;
- chain_6_b ( u_scan_6_1 QN ) ( u_scan_6_2 SI ) ;
- chain_6_c ( u_scan_6_2 QN ) ( u_lockup_6 D ) ;
- scan_out[6] ( u_lockup_6 Q ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_scan_7_0 SI ) ;
- chain_7_a ( u_scan_7_0 QN ) ( u_scan_7_1 SI ) ;
- chain_7_b ( u_scan_7_1 QN ) ( u_scan_7_2 SI ) ;
- chain_7_c ( u_scan_7_2 QN ) ( u_lockup_7 D ) ;
- scan_out[7] ( u_lockup_7 Q ) ( PIN scan_out[7] ) ;
- scan_en ( PIN scan_en ) ( u_scan_0_0 SE ) ( u_scan_0_1 SE ) ( u_scan_0_2 SE ) ( u_scan_1_0 SE ) ( u_scan_1_1 SE ) ( u_scan_1_2 SE ) ( u_scan_2_0 SE ) ( u_scan_2_1 SE ) ( u_scan_2_2 SE ) ( u_scan_3_0 SE ) ( u_scan_3_1 SE ) ( u_scan_3_2 SE ) ( u_scan_4_0 SE ) ( u_scan_4_1 SE ) ( u_scan_4_2 SE ) ( u_scan_5_0 SE ) ( u_scan_5_1 SE ) ( u_scan_5_2 SE ) ( u_scan_6_0 SE ) ( u_scan_6_1 SE ) ( u_scan_6_2 SE ) ( u_scan_7_0 SE ) ( u_scan_7_1 SE ) ( u_scan_7_2 SE ) ;
END NETS

END DESIGN
