VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN joint_detector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3090280 1558560 ) ;
COMPONENTS 19 ;
    - u_corr.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 15180 1122980 ) FN ;
    - u_mf.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 758540 1122980 ) FN ;
    - u_sym.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1851960 1142020 ) N ;
    - u_fact.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2392000 1122980 ) N ;
    - u_res.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 15180 598560 ) N ;
    - u_chan0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 758540 598560 ) FN ;
    - u_chan1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2392000 598560 ) N ;
    - u_cov.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 15180 19040 ) S ;
    - u_chan2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 758540 19040 ) S ;
    - u_chan3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2392000 19040 ) FS ;
    - _001_ sky130_fd_sc_hd__xor2_1 + PLACED ( 300000 500480 ) N ;
    - flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 100640 ) N ;
    - flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 103360 ) FS ;
    - flop2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 106080 ) N ;
    - u_bridge.u_sync.meta$_DFF_PN0_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 108800 ) FS ;
    - flop4 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 111520 ) N ;
    - flop5 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 114240 ) FS ;
    - flop6 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 116960 ) N ;
    - flop7 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1700000 1000000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 1900000 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 1600000 1558560 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 1700000 1558560 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 1800000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -70 -70 ) ( 70 70 )
        + PLACED ( 1810000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 1000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR )
      + ROUTED met4 1600 + SHAPE STRIPE ( 1500000 19040 ) ( 1500000 1100000 )
      NEW met5 1600 + SHAPE STRIPE ( 15180 50000 ) ( 3075100 50000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( u_bridge.u_sync.meta$_DFF_PN0_ CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) ;
    - pclk ( PIN pclk ) ( flop7 CLK ) ;
    - smp_valid ( PIN smp_valid ) ( _001_ A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) ;
    - link0 ( flop0 Q ) ( flop1 SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 Q ) ;
END NETS
END DESIGN
