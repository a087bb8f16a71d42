VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nozzle_monitor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 unithd 4140 5440 N DO 400 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - TAP_TAPCELL_ROW_0_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 4140 5440 ) N ;
    - input1 sky130_fd_sc_hd__buf_1 + PLACED ( 5060 5440 ) N ;
    - u_ingress.buffer\[0\]\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20240 5440 ) N ;
    - rebuffer7 sky130_fd_sc_hd__buf_2 + PLACED ( 40480 5440 ) N ;
    - eco_patch_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 50600 5440 ) N ;
    - FILLER_0_10 sky130_fd_sc_hd__fill_8 + PLACED ( 60720 5440 ) N ;
END COMPONENTS
PINS 2 ;
    - sense_sample[0] + NET sense_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 5440 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 8000 ) N ;
END PINS
NETS 5 ;
    - sense_sample[0] ( PIN sense_sample[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( rebuffer7 A ) + USE SIGNAL ;
    - net2 ( rebuffer7 X ) ( eco_patch_buffer A ) + USE SIGNAL ;
    - net3 ( eco_patch_buffer X ) ( u_ingress.buffer\[0\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_ingress.buffer\[0\]\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
