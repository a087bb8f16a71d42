VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nozzle_monitor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3170000 2440000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6847 BY 1 STEP 460 0 ;
ROW ROW_888 unithd 10120 2426240 N DO 6847 BY 1 STEP 460 0 ;
COMPONENTS 14 ;
    - g_lane\[0\].u_lane.u_state.g_word\[0\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 130180 1972000 ) FS ;
    - g_lane\[0\].u_lane.u_state.g_word\[1\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 873540 1972000 ) N ;
    - g_lane\[0\].u_lane.u_state.g_word\[2\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 130180 1354560 ) N ;
    - g_lane\[0\].u_lane.u_state.g_word\[3\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 873540 1354560 ) FN ;
    - g_lane\[0\].u_record.g_word\[0\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2437080 1972000 ) FS ;
    - g_lane\[0\].u_record.g_word\[1\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2437080 1354560 ) N ;
    - g_lane\[1\].u_lane.u_state.g_word\[0\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 130180 51680 ) N ;
    - g_lane\[1\].u_lane.u_state.g_word\[1\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 873540 51680 ) FN ;
    - g_lane\[1\].u_lane.u_state.g_word\[2\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 130180 674560 ) FS ;
    - g_lane\[1\].u_lane.u_state.g_word\[3\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 873540 674560 ) S ;
    - g_lane\[1\].u_record.g_word\[0\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2437080 51680 ) N ;
    - g_lane\[1\].u_record.g_word\[1\].u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2437080 508220 ) FS ;
    - stray_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 814200 1972000 ) FS ;
    - plain_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1599880 1199520 ) FS ;
END COMPONENTS
PINS 7 ;
    - sense_valid[0] + NET sense_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1175380 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1590450 2439755 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 3169600 1600000 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 3169600 1126420 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1533870 245 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1594590 245 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1616670 245 ) N ;
END PINS
NETS 1 ;
    - sense_valid[0] ( PIN sense_valid[0] ) ( plain_flop D )
      + ROUTED met5 ( 1600 1175380 ) ( 1600000 * ) ;
END NETS
END DESIGN
