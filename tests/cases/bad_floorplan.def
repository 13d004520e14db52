VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kenora_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3040000 2340000 ) ;
ROW ROW_0 unithd 20240 21760 FS DO 6520 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 24480 N DO 6520 BY 1 STEP 460 0 ;
COMPONENTS 13 ;
    - u_ce_unit.g_bank[0].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 60260 1880000 ) N ;
    - u_ce_unit.g_bank[1].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 803620 1880000 ) N ;
    - u_ce_unit.g_bank[2].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1546980 1880000 ) N ;
    - u_ce_unit.g_bank[3].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 60260 1400000 ) N ;
    - u_ce_unit.g_bank[4].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 803620 1400000 ) FS ;
    - u_ce_unit.g_bank[5].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1546980 1400000 ) N ;
    - u_ce_unit.g_bank[6].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 60260 960000 ) N ;
    - u_ce_unit.g_bank[7].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 803620 960000 ) N ;
    - u_ce_unit.g_bank[8].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1546980 960000 ) N ;
    - u_core.u_history.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2260000 1100000 ) N ;
    - u_cnv_link.adc_q[0] sky130_fd_sc_hd__sdfrtn_1 + PLACED ( 2800000 100000 ) N ;
    - u_cnv_link.dac_q[0] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2500000 100000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 20240 21760 ) FS ;
END COMPONENTS
PINS 4 ;
    - tx_data[0] + NET tx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 500000 2339000 ) S ;
    - rx_data[0] + NET rx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -1000 -140 ) ( 1000 140 )
        + PLACED ( 3039000 1000000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2600000 2339000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 2610000 2339000 ) S ;
END PINS
BLOCKAGES 2 ;
    - LAYER met1 RECT ( 2640000 0 ) ( 3040000 400000 ) ;
    - PLACEMENT RECT ( 2640000 0 ) ( 3040000 400000 ) ;
END BLOCKAGES
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_cnv_link.dac_q[0] SCD ) + USE SIGNAL ;
    - dac_q[0] ( u_cnv_link.dac_q[0] Q ) ( u_cnv_link.adc_q[0] SCD ) + USE SIGNAL ;
    - adc_q[0] ( u_cnv_link.adc_q[0] Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
