# ============================================================================
# top_ahb_east.def : top with an ahb_ pin on the east edge
# ============================================================================
# top_good.def with ahb_hsel on the east edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 182000 ) ;

ROW ROW_0   asap7sc7p5t 2160 2160   N  DO 2882 BY 1 STEP 54 0 ;
ROW ROW_1   asap7sc7p5t 2160 2430   FS DO 2882 BY 1 STEP 54 0 ;
ROW ROW_2   asap7sc7p5t 2160 2700   N  DO 2882 BY 1 STEP 54 0 ;
ROW ROW_3   asap7sc7p5t 2160 2970   FS DO 2882 BY 1 STEP 54 0 ;
ROW ROW_657 asap7sc7p5t 2160 179550 FS DO 2882 BY 1 STEP 54 0 ;

COMPONENTS 35 ;
- u_tail0 fakeram7_2048x39 + FIXED ( 6000 8000 ) FN + HALO 2000 2000 2000 2000 ;
- u_tail1 fakeram7_2048x39 + FIXED ( 30330 8000 ) FN + HALO 2000 2000 2000 2000 ;
- u_tail2 fakeram7_2048x39 + FIXED ( 54660 8000 ) FN + HALO 2000 2000 2000 2000 ;
- u_tail3 fakeram7_2048x39 + FIXED ( 78990 8000 ) FN + HALO 2000 2000 2000 2000 ;
- u_lane0 hpf_lane + FIXED ( 106000 21000 ) N + HALO 2000 2000 2000 2000 ;
- u_lane1 hpf_lane + FIXED ( 106000 57000 ) N + HALO 2000 2000 2000 2000 ;
- u_lane2 hpf_lane + FIXED ( 106000 93000 ) N + HALO 2000 2000 2000 2000 ;
- u_lane3 hpf_lane + FIXED ( 106000 129000 ) N + HALO 2000 2000 2000 2000 ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 157680 2160 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
- TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 157680 2430 ) FS ;
- TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2700 ) N ;
- TAP_5 TAPCELL_ASAP7_75t_R + FIXED ( 157680 2700 ) N ;
- TAP_6 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2970 ) FS ;
- TAP_7 TAPCELL_ASAP7_75t_R + FIXED ( 157680 2970 ) FS ;
- TAP_8 TAPCELL_ASAP7_75t_R + FIXED ( 2160 179550 ) FS ;
- TAP_9 TAPCELL_ASAP7_75t_R + FIXED ( 157680 179550 ) FS ;
- u_top_scan_0 SDFHx1_ASAP7_75t_R + PLACED ( 110160 2160 ) N ;
- u_top_scan_1 SDFHx1_ASAP7_75t_R + PLACED ( 110160 2430 ) FS ;
- u_top_scan_2 SDFHx1_ASAP7_75t_R + PLACED ( 110160 2700 ) N ;
- u_top_scan_3 SDFHx1_ASAP7_75t_R + PLACED ( 110160 2970 ) FS ;
- u_top_scan_4 SDFHx1_ASAP7_75t_R + PLACED ( 112320 2160 ) N ;
- u_top_scan_5 SDFHx1_ASAP7_75t_R + PLACED ( 112320 2430 ) FS ;
- u_top_scan_6 SDFHx1_ASAP7_75t_R + PLACED ( 112320 2700 ) N ;
- u_top_scan_7 SDFHx1_ASAP7_75t_R + PLACED ( 112320 2970 ) FS ;
- u_top_logic_00 NAND2xp5_ASAP7_75t_SL + PLACED ( 115560 2160 ) N ;
- u_top_logic_01 NOR2xp33_ASAP7_75t_L + PLACED ( 115560 2430 ) FS ;
- u_top_logic_02 INVx1_ASAP7_75t_L + PLACED ( 115560 2700 ) N ;
- u_top_logic_03 AND2x2_ASAP7_75t_L + PLACED ( 115560 2970 ) FS ;
- u_top_logic_04 XOR2xp5_ASAP7_75t_R + PLACED ( 116640 2160 ) N ;
- u_top_logic_05 AO21x1_ASAP7_75t_R + PLACED ( 116640 2430 ) FS ;
- u_top_logic_06 OAI21xp5_ASAP7_75t_R + PLACED ( 116640 2700 ) N ;
- u_top_logic_07 OR2x2_ASAP7_75t_R + PLACED ( 116640 2970 ) FS ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 120960 2160 ) N ;
END COMPONENTS

PINS 40 ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 60000 ) N ;
- in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 61000 ) N ;
- in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 62000 ) N ;
- in_bytes[0] + NET in_bytes[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 63000 ) N ;
- in_last + NET in_last + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 64000 ) N ;
- in_fin + NET in_fin + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 65000 ) N ;
- in_flow[0] + NET in_flow[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 66000 ) N ;
- in_seq[0] + NET in_seq[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 67000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 80000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 81000 ) N ;
- cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 160000 90000 ) N ;
- cand_ready + NET cand_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 160000 91000 ) N ;
- cand_data[0] + NET cand_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 160000 92000 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20000 0 ) N ;
- hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 21000 0 ) N ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 160000 95000 ) N ;
- ahb_haddr[2] + NET ahb_haddr[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 23000 0 ) N ;
- ahb_hreadyout + NET ahb_hreadyout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 24000 0 ) N ;
- ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 25000 0 ) N ;
- test_clk + NET test_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 40000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 41000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 42000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 44000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 45000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 46000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 47000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 48000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 49000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 50000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 51000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 53000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 54000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 55000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 56000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 57000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 58000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 59000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M7 ( -1000 -72 ) ( 1000 72 ) + FIXED ( 60000 100000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M7 ( -1000 -72 ) ( 1000 72 ) + FIXED ( 60000 101000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER ;
- VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS

NETS 49 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_lane0 scan_in[0] ) ;
- top_chain_0_1 ( u_lane0 scan_out[0] ) ( u_lane1 scan_in[0] ) ;
- top_chain_0_2 ( u_lane1 scan_out[0] ) ( u_lane2 scan_in[0] ) ;
- top_chain_0_3 ( u_lane2 scan_out[0] ) ( u_lane3 scan_in[0] ) ;
- top_chain_0_4 ( u_lane3 scan_out[0] ) ( u_top_scan_0 SI ) ;
- scan_out[0] ( u_top_scan_0 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_lane0 scan_in[1] ) ;
- top_chain_1_1 ( u_lane0 scan_out[1] ) ( u_lane1 scan_in[1] ) ;
- top_chain_1_2 ( u_lane1 scan_out[1] ) ( u_lane2 scan_in[1] ) ;
- top_chain_1_3 ( u_lane2 scan_out[1] ) ( u_lane3 scan_in[1] ) ;
- top_chain_1_4 ( u_lane3 scan_out[1] ) ( u_top_scan_1 SI ) ;
- scan_out[1] ( u_top_scan_1 QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_lane0 scan_in[2] ) ;
- top_chain_2_1 ( u_lane0 scan_out[2] ) ( u_lane1 scan_in[2] ) ;
- top_chain_2_2 ( u_lane1 scan_out[2] ) ( u_lane2 scan_in[2] ) ;
- top_chain_2_3 ( u_lane2 scan_out[2] ) ( u_lane3 scan_in[2] ) ;
- top_chain_2_4 ( u_lane3 scan_out[2] ) ( u_top_scan_2 SI ) ;
- scan_out[2] ( u_top_scan_2 QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_lane0 scan_in[3] ) ;
- top_chain_3_1 ( u_lane0 scan_out[3] ) ( u_lane1 scan_in[3] ) ;
- top_chain_3_2 ( u_lane1 scan_out[3] ) ( u_lane2 scan_in[3] ) ;
- top_chain_3_3 ( u_lane2 scan_out[3] ) ( u_lane3 scan_in[3] ) ;
- top_chain_3_4 ( u_lane3 scan_out[3] ) ( u_top_scan_3 SI ) ;
- scan_out[3] ( u_top_scan_3 QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_lane0 scan_in[4] ) ;
- top_chain_4_1 ( u_lane0 scan_out[4] ) ( u_lane1 scan_in[4] ) ;
- top_chain_4_2 ( u_lane1 scan_out[4] ) ( u_lane2 scan_in[4] ) ;
- top_chain_4_3 ( u_lane2 scan_out[4] ) ( u_lane3 scan_in[4] ) ;
- top_chain_4_4 ( u_lane3 scan_out[4] ) ( u_top_scan_4 SI ) ;
- scan_out[4] ( u_top_scan_4 QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_lane0 scan_in[5] ) ;
- top_chain_5_1 ( u_lane0 scan_out[5] ) ( u_lane1 scan_in[5] ) ;
- top_chain_5_2 ( u_lane1 scan_out[5] ) ( u_lane2 scan_in[5] ) ;
- top_chain_5_3 ( u_lane2 scan_out[5] ) ( u_lane3 scan_in[5] ) ;
- top_chain_5_4 ( u_lane3 scan_out[5] ) ( u_top_scan_5 SI ) ;
- scan_out[5] ( u_top_scan_5 QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_lane0 scan_in[6] ) ;
- top_chain_6_1 ( u_lane0 scan_out[6] ) ( u_lane1 scan_in[6] ) ;
- top_chain_6_2 ( u_lane1 scan_out[6] ) ( u_lane2 scan_in[6] ) ;
- top_chain_6_3 ( u_lane2 scan_out[6] ) ( u_lane3 scan_in[6] ) ;
- top_chain_6_4 ( u_lane3 scan_out[6] ) ( u_top_scan_6 SI ) ;
- scan_out[6] ( u_top_scan_6 QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_lane0 scan_in[7] ) ;
- top_chain_7_1 ( u_lane0 scan_out[7] ) ( u_lane1 scan_in[7] ) ;
- top_chain_7_2 ( u_lane1 scan_out[7] ) ( u_lane2 scan_in[7] ) ;
- top_chain_7_3 ( u_lane2 scan_out[7] ) ( u_lane3 scan_in[7] ) ;
- top_chain_7_4 ( u_lane3 scan_out[7] ) ( u_top_scan_7 SI ) ;
- scan_out[7] ( u_top_scan_7 QN ) ( PIN scan_out[7] ) ;
- scan_en ( PIN scan_en ) ( u_lane0 scan_en ) ( u_lane1 scan_en ) ( u_lane2 scan_en ) ( u_lane3 scan_en ) ( u_top_scan_0 SE ) ( u_top_scan_1 SE ) ( u_top_scan_2 SE ) ( u_top_scan_3 SE ) ( u_top_scan_4 SE ) ( u_top_scan_5 SE ) ( u_top_scan_6 SE ) ( u_top_scan_7 SE ) ;
END NETS

END DESIGN
