VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mitosis_cre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2941240 1961120 ) ;
COMPONENTS 9 ;
    - spare_00_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 620000 664320 ) N ;
    - spare_00_inv_a sky130_fd_sc_hd__inv_2 + PLACED ( 630120 664320 ) N ;
    - spare_00_tie sky130_fd_sc_hd__conb_1 + PLACED ( 618160 664320 ) N ;
    - spare_01_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 856520 763360 ) N ;
    - spare_01_inv_a sky130_fd_sc_hd__inv_2 + PLACED ( 866640 763360 ) N ;
    - spare_01_tie sky130_fd_sc_hd__conb_1 + PLACED ( 854680 763360 ) N ;
    - spare_02_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 920920 620160 ) N ;
    - spare_02_inv_a sky130_fd_sc_hd__inv_1 + PLACED ( 931040 620160 ) N ;
    - spare_02_tie sky130_fd_sc_hd__conb_1 + PLACED ( 919080 620160 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_00_zero ( spare_00_tie LO ) ( spare_00_inv_a A ) ( spare_00_flop D ) + USE SIGNAL ;
    - spare_00_one ( spare_00_tie HI ) ( spare_00_flop RESET_B ) + USE SIGNAL ;
    - spare_01_zero ( spare_01_tie LO ) ( spare_01_inv_a A ) ( spare_01_flop D ) + USE SIGNAL ;
    - spare_01_one ( spare_01_tie HI ) ( spare_01_flop RESET_B ) + USE SIGNAL ;
    - spare_02_zero ( spare_02_tie LO ) ( spare_02_inv_a A ) ( spare_02_flop D ) + USE SIGNAL ;
    - spare_02_one ( spare_02_tie HI ) ( spare_02_flop RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
