# ============================================================================
# lane_no_scan.def : lane before scan insertion
# ============================================================================
# lane_good.def with plain flip-flops, no lockup latches and scan outputs
# tied low, as the RTL leaves them.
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

COMPONENTS 72 ;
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
- u_flop_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10044 56160 ) N ;
- u_flop_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 11556 56160 ) N ;
- u_flop_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 13068 56160 ) N ;
- u_flop_1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10044 56430 ) FS ;
- u_flop_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 11556 56430 ) FS ;
- u_flop_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 13068 56430 ) FS ;
- u_flop_2_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10044 56700 ) N ;
- u_flop_2_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 11556 56700 ) N ;
- u_flop_2_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 13068 56700 ) N ;
- u_flop_3_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10044 56970 ) FS ;
- u_flop_3_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 11556 56970 ) FS ;
- u_flop_3_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 13068 56970 ) FS ;
- u_flop_4_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 56160 ) N ;
- u_flop_4_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 41472 56160 ) N ;
- u_flop_4_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 42984 56160 ) N ;
- u_flop_5_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 56430 ) FS ;
- u_flop_5_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 41472 56430 ) FS ;
- u_flop_5_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 42984 56430 ) FS ;
- u_flop_6_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 56700 ) N ;
- u_flop_6_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 41472 56700 ) N ;
- u_flop_6_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 42984 56700 ) N ;
- u_flop_7_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 56970 ) FS ;
- u_flop_7_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 41472 56970 ) FS ;
- u_flop_7_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 42984 56970 ) FS ;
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
- u_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 99360 56160 ) N ;
- u_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 99900 56160 ) N ;
- u_tie_2 TIELOx1_ASAP7_75t_R + PLACED ( 100440 56160 ) N ;
- u_tie_3 TIELOx1_ASAP7_75t_R + PLACED ( 100980 56160 ) N ;
- u_tie_4 TIELOx1_ASAP7_75t_R + PLACED ( 101520 56160 ) N ;
- u_tie_5 TIELOx1_ASAP7_75t_R + PLACED ( 102060 56160 ) N ;
- u_tie_6 TIELOx1_ASAP7_75t_R + PLACED ( 102600 56160 ) N ;
- u_tie_7 TIELOx1_ASAP7_75t_R + PLACED ( 103140 56160 ) N ;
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

NETS 8 ;
- scan_out[0] ( u_tie_0 L ) ( PIN scan_out[0] ) ;
- scan_out[1] ( u_tie_1 L ) ( PIN scan_out[1] ) ;
- scan_out[2] ( u_tie_2 L ) ( PIN scan_out[2] ) ;
- scan_out[3] ( u_tie_3 L ) ( PIN scan_out[3] ) ;
- scan_out[4] ( u_tie_4 L ) ( PIN scan_out[4] ) ;
- scan_out[5] ( u_tie_5 L ) ( PIN scan_out[5] ) ;
- scan_out[6] ( u_tie_6 L ) ( PIN scan_out[6] ) ;
- scan_out[7] ( u_tie_7 L ) ( PIN scan_out[7] ) ;
END NETS

END DESIGN
