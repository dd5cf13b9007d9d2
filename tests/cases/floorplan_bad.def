VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gctx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241920 123120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 14200 83960 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 87 ;
- gen_slice\[0\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 16200 78960 ) FN ;
- gen_slice\[10\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 184890 78960 ) N ;
- gen_slice\[11\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 161920 78960 ) FN ;
- gen_slice\[12\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 216790 22896 ) N ;
- gen_slice\[13\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 196820 22896 ) FN ;
- gen_slice\[14\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 184890 22896 ) N ;
- gen_slice\[15\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 161920 22896 ) FN ;
- gen_slice\[1\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 39170 78960 ) N ;
- gen_slice\[2\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 48100 78960 ) FN ;
- gen_slice\[3\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 71070 78960 ) N ;
- gen_slice\[4\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 16200 22896 ) FN ;
- gen_slice\[5\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 39170 22896 ) S ;
- gen_slice\[6\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 48100 22896 ) FN ;
- gen_slice\[7\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 71070 22896 ) N ;
- gen_slice\[8\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 216790 78960 ) N ;
- gen_slice\[9\].u_slice.u_sram.u_macro fakeram7_256x34 + FIXED ( 193820 78960 ) FN ;
- u_bitmap.u_sram.u_macro fakeregfile_64x64 + FIXED ( 116780 70944 ) N ;
- u_intake.u_map.u_macro fakeram7_64x28 + FIXED ( 2160 2160 ) FN ;
- u_staging.u_sram_even.u_macro fakeram7_64x256 + FIXED ( 80000 2160 ) FN ;
- u_staging.u_sram_odd.u_macro fakeram7_64x256 + FIXED ( 128670 2160 ) N ;
- chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
- chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 20000 ) N ;
- chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 20000 ) N ;
- chain0_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 20000 ) N ;
- chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 21000 ) N ;
- chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 21000 ) N ;
- chain1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 21000 ) N ;
- chain1_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 21000 ) N ;
- chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 22000 ) N ;
- chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 22000 ) N ;
- chain2_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 22000 ) N ;
- chain2_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 22000 ) N ;
- chain2_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 24000 22000 ) N ;
- chain2_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 25000 22000 ) N ;
- chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 23000 ) N ;
- chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 23000 ) N ;
- chain3_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 23000 ) N ;
- chain3_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 23000 ) N ;
- chain4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 24000 ) N ;
- chain4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 24000 ) N ;
- chain4_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 24000 ) N ;
- chain4_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 24000 ) N ;
- chain5_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 25000 ) N ;
- chain5_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 25000 ) N ;
- chain5_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 25000 ) N ;
- chain5_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 25000 ) N ;
- chain6_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 26000 ) N ;
- chain6_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 26000 ) N ;
- chain6_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 26000 ) N ;
- chain6_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 26000 ) N ;
- chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 27000 ) N ;
- chain7_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 27000 ) N ;
- chain7_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 27000 ) N ;
- u_clocks.u_main_sync.first_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23000 27000 ) N ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
- chain8_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 28000 ) N ;
- chain8_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 28000 ) N ;
- chain8_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 28000 ) N ;
- chain8_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 28000 ) N ;
- chain9_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 29000 ) N ;
- chain9_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 29000 ) N ;
- chain9_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 29000 ) N ;
- chain9_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 29000 ) N ;
- chain10_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
- chain10_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 30000 ) N ;
- chain10_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 30000 ) N ;
- chain10_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 30000 ) N ;
- chain11_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 31000 ) N ;
- chain11_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 31000 ) N ;
- chain11_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 31000 ) N ;
- chain11_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 31000 ) N ;
- chain12_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 32000 ) N ;
- chain12_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 32000 ) N ;
- chain12_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 32000 ) N ;
- chain12_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 32000 ) N ;
- chain13_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 33000 ) N ;
- chain13_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 33000 ) N ;
- chain13_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 33000 ) N ;
- chain13_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 33000 ) N ;
- chain14_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 34000 ) N ;
- chain14_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 34000 ) N ;
- chain14_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 34000 ) N ;
- chain14_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 34000 ) N ;
- chain15_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 35000 ) N ;
- chain15_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 35000 ) N ;
- chain15_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 35000 ) N ;
- chain15_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 23000 35000 ) N ;
END COMPONENTS
PINS 38 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 120960 123120 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 124960 123120 ) N ;
- drain_req[3] + NET drain_req[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 211920 123120 ) N ;
- drain_ack[3] + NET drain_ack[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 241920 60000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 20000 123120 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 60000 123120 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 22000 123120 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 62000 123120 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 24000 123120 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 64000 123120 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 26000 123120 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 66000 123120 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 28000 123120 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 68000 123120 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 30000 123120 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 70000 123120 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 32000 123120 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 72000 123120 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 34000 123120 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 74000 123120 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 36000 123120 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 76000 123120 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 38000 123120 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 78000 123120 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 40000 123120 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 80000 123120 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 42000 123120 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 82000 123120 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 44000 123120 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 84000 123120 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 46000 123120 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 86000 123120 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 48000 123120 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 88000 123120 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 50000 123120 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 90000 123120 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M8 ( -800 -800 ) ( 800 800 )
    + FIXED ( 5000 5000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT
    + LAYER M9 ( -800 -800 ) ( 800 800 )
    + FIXED ( 9000 5000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 239760 * )
  NEW M8 1600 + SHAPE STRIPE ( 2160 5000 ) ( 239760 * ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 239760 * ) ;
END SPECIALNETS
NETS 84 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) ;
- q_0_0 ( chain0_flop0 QN ) ( chain0_flop1 SI ) ;
- q_0_1 ( chain0_flop1 QN ) ( chain0_flop2 SI ) ;
- q_0_2 ( chain0_flop2 QN ) ( chain0_flop3 SI ) ;
- q_0_3 ( chain0_flop3 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) ;
- q_1_0 ( chain1_flop0 QN ) ( chain1_flop1 SI ) ;
- q_1_1 ( chain1_flop1 QN ) ( chain1_flop2 SI ) ;
- q_1_2 ( chain1_flop2 QN ) ( chain1_flop3 SI ) ;
- q_1_3 ( chain1_flop3 QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) ;
- q_2_0 ( chain2_flop0 QN ) ( chain2_flop1 SI ) ;
- q_2_1 ( chain2_flop1 QN ) ( chain2_flop2 SI ) ;
- q_2_2 ( chain2_flop2 QN ) ( chain2_flop3 SI ) ;
- q_2_3 ( chain2_flop3 QN ) ( chain2_flop4 SI ) ;
- q_2_4 ( chain2_flop4 QN ) ( chain2_flop5 SI ) ;
- q_2_5 ( chain2_flop5 QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) ;
- q_3_0 ( chain3_flop0 QN ) ( chain3_flop1 SI ) ;
- q_3_1 ( chain3_flop1 QN ) ( chain3_flop2 SI ) ;
- q_3_2 ( chain3_flop2 QN ) ( chain3_flop3 SI ) ;
- q_3_3 ( chain3_flop3 QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SI ) ;
- q_4_0 ( chain4_flop0 QN ) ( chain4_flop1 SI ) ;
- q_4_1 ( chain4_flop1 QN ) ( chain4_flop2 SI ) ;
- q_4_2 ( chain4_flop2 QN ) ( chain4_flop3 SI ) ;
- q_4_3 ( chain4_flop3 QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SI ) ;
- q_5_0 ( chain5_flop0 QN ) ( chain5_flop1 SI ) ;
- q_5_1 ( chain5_flop1 QN ) ( chain5_flop2 SI ) ;
- q_5_2 ( chain5_flop2 QN ) ( chain5_flop3 SI ) ;
- q_5_3 ( chain5_flop3 QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SI ) ;
- q_6_0 ( chain6_flop0 QN ) ( chain6_flop1 SI ) ;
- q_6_1 ( chain6_flop1 QN ) ( chain6_flop2 SI ) ;
- q_6_2 ( chain6_flop2 QN ) ( chain6_flop3 SI ) ;
- q_6_3 ( chain6_flop3 QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) ;
- q_7_0 ( chain7_flop0 QN ) ( chain7_flop1 SI ) ;
- q_7_1 ( chain7_flop1 QN ) ( chain7_flop2 SI ) ;
- q_7_2 ( chain7_flop2 QN ) ( u_clocks.u_main_sync.first_q$_DFF_P_ SI ) ;
- q_7_3 ( u_clocks.u_main_sync.first_q$_DFF_P_ QN ) ( PIN scan_out[7] ) ;
- rst_n ( PIN rst_n ) ( input1 A ) ;
- rst_buf ( input1 Y ) ( u_clocks.u_main_sync.first_q$_DFF_P_ D ) ;
- scan_in[8] ( PIN scan_in[8] ) ( chain8_flop0 SI ) ;
- q_8_0 ( chain8_flop0 QN ) ( chain8_flop1 SI ) ;
- q_8_1 ( chain8_flop1 QN ) ( chain8_flop2 SI ) ;
- q_8_2 ( chain8_flop2 QN ) ( chain8_flop3 SI ) ;
- q_8_3 ( chain8_flop3 QN ) ( PIN scan_out[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ( chain9_flop0 SI ) ;
- q_9_0 ( chain9_flop0 QN ) ( chain9_flop1 SI ) ;
- q_9_1 ( chain9_flop1 QN ) ( chain9_flop2 SI ) ;
- q_9_2 ( chain9_flop2 QN ) ( chain9_flop3 SI ) ;
- q_9_3 ( chain9_flop3 QN ) ( PIN scan_out[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ( chain10_flop0 SI ) ;
- q_10_0 ( chain10_flop0 QN ) ( chain10_flop1 SI ) ;
- q_10_1 ( chain10_flop1 QN ) ( chain10_flop2 SI ) ;
- q_10_2 ( chain10_flop2 QN ) ( chain10_flop3 SI ) ;
- q_10_3 ( chain10_flop3 QN ) ( PIN scan_out[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( chain11_flop0 SI ) ;
- q_11_0 ( chain11_flop0 QN ) ( chain11_flop1 SI ) ;
- q_11_1 ( chain11_flop1 QN ) ( chain11_flop2 SI ) ;
- q_11_2 ( chain11_flop2 QN ) ( chain11_flop3 SI ) ;
- q_11_3 ( chain11_flop3 QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( chain12_flop0 SI ) ;
- q_12_0 ( chain12_flop0 QN ) ( chain12_flop1 SI ) ;
- q_12_1 ( chain12_flop1 QN ) ( chain12_flop2 SI ) ;
- q_12_2 ( chain12_flop2 QN ) ( chain12_flop3 SI ) ;
- q_12_3 ( chain12_flop3 QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( chain13_flop0 SI ) ;
- q_13_0 ( chain13_flop0 QN ) ( chain13_flop1 SI ) ;
- q_13_1 ( chain13_flop1 QN ) ( chain13_flop2 SI ) ;
- q_13_2 ( chain13_flop2 QN ) ( chain13_flop3 SI ) ;
- q_13_3 ( chain13_flop3 QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( chain14_flop0 SI ) ;
- q_14_0 ( chain14_flop0 QN ) ( chain14_flop1 SI ) ;
- q_14_1 ( chain14_flop1 QN ) ( chain14_flop2 SI ) ;
- q_14_2 ( chain14_flop2 QN ) ( chain14_flop3 SI ) ;
- q_14_3 ( chain14_flop3 QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( chain15_flop0 SI ) ;
- q_15_0 ( chain15_flop0 QN ) ( chain15_flop1 SI ) ;
- q_15_1 ( chain15_flop1 QN ) ( chain15_flop2 SI ) ;
- q_15_2 ( chain15_flop2 QN ) ( chain15_flop3 SI ) ;
- q_15_3 ( chain15_flop3 QN ) ( PIN scan_out[15] ) ;
END NETS
END DESIGN
