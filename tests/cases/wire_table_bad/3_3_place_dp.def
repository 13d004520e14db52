VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kenora_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2762760 2124320 ) ;
ROW ROW_0 unithd 20240 21760 N DO 5918 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 24480 FS DO 5918 BY 1 STEP 460 0 ;
ROW ROW_764 unithd 20240 2099840 FS DO 5918 BY 1 STEP 460 0 ;
TRACKS X 170 DO 8126 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 6248 STEP 340 LAYER met1 ;
TRACKS X 230 DO 6006 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 4618 STEP 460 LAYER met2 ;
TRACKS X 340 DO 4063 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 3124 STEP 680 LAYER met3 ;
TRACKS X 460 DO 3003 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 2309 STEP 920 LAYER met4 ;
COMPONENTS 14 ;
    - u_ce_unit.g_macro\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40480 1661160 ) N ;
    - u_ce_unit.g_macro\[1\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 783840 1661160 ) N ;
    - u_ce_unit.g_macro\[2\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1527200 1661160 ) N ;
    - u_ce_unit.g_macro\[3\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40480 1178160 ) N ;
    - u_ce_unit.g_macro\[4\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 783840 1178160 ) N ;
    - u_ce_unit.g_macro\[5\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1527200 1178160 ) N ;
    - u_ce_unit.g_macro\[6\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40480 695160 ) N ;
    - u_ce_unit.g_macro\[7\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 783840 695160 ) N ;
    - u_ce_unit.g_macro\[8\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1527200 695160 ) N ;
    - u_ec_core.u_history.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 60260 81060 ) N ;
    - u_ce_unit.u_reader.data_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1000040 680000 ) N ;
    - u_ce_unit.u_reader.data_q\[1\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 740140 1620000 ) N ;
    - u_ec_core.u_history.read_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 400200 560000 ) N ;
    - u_ec_core.g_lane\[0\].u_lane.tap_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 2500020 1500000 ) N ;
END COMPONENTS
PINS 2 ;
    - tx_data[0] + NET tx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 600000 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2762360 700000 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER met1 RECT ( 2362760 0 ) ( 2762760 400000 ) ;
    - LAYER met2 RECT ( 2362760 0 ) ( 2762760 400000 ) ;
    - LAYER met3 RECT ( 2362760 0 ) ( 2762760 400000 ) ;
    - LAYER met4 RECT ( 2362760 0 ) ( 2762760 400000 ) ;
    - PLACEMENT RECT ( 2362760 0 ) ( 2762760 400000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - vccd1 ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 752000 21760 ) ( 752000 2102560 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 20240 24480 ) ( 2742520 24480 ) ;
    - vssd1 ( * VGND ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 2240000 400000 ) ( 2240000 2102560 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 20240 21760 ) ( 2742520 21760 ) ;
END SPECIALNETS
NETS 4 ;
    - tx_data[0] ( PIN tx_data[0] ) ( u_ce_unit.g_macro\[6\].u_sram.u_macro din0[0] ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_ec_core.g_lane\[0\].u_lane.tap_q\[0\] Q ) + USE SIGNAL ;
    - read_data_0 ( u_ce_unit.g_macro\[3\].u_sram.u_macro dout1[0] ) ( u_ce_unit.u_reader.data_q\[1\] D ) ( u_ce_unit.u_reader.data_q\[0\] D ) + USE SIGNAL ;
    - history_data_0 ( u_ec_core.u_history.u_sram.u_macro dout1[0] ) ( u_ec_core.u_history.read_q\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
