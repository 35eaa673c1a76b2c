VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mitosis_cre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2941240 1961120 ) ;
COMPONENTS 3 ;
    - u_ingress.cap_valid_reg$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 41400 541280 ) N ;
    - _39714_ sky130_fd_sc_hd__nand2_1 + PLACED ( 1222680 546720 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 15640 10880 ) N ;
END COMPONENTS
PINS 1 ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 541450 ) N ;
END PINS
NETS 2 ;
    - cap_valid ( PIN cap_valid ) ( u_ingress.cap_valid_reg$_DFF_P_ D ) + USE SIGNAL
      + ROUTED met3 ( 400 541450 ) ( 41860 * ) ;
    - _00001_ ( u_ingress.cap_valid_reg$_DFF_P_ Q ) ( _39714_ A ) + USE SIGNAL ;
END NETS
END DESIGN
