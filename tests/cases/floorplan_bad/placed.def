VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 77000 35000 ) ;
COMPONENTS 3 ;
    - u_core/u_buffer/g_bank_0/u_ram/u_low fakeram7_64x256 + FIXED ( 2160 900 ) E ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 60000 10260 ) N ;
    - u_core/u_depcheck/pending_q_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 62000 10260 ) N ;
END COMPONENTS
PINS 4 ;
    - noc_desc_valid + NET noc_desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 10020 36 ) N ;
    - lnk_rsp_valid + NET lnk_rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 60012 36 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 72 )
        + PLACED ( 30012 36 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 0 )
        + PLACED ( 40020 34964 ) N ;
END PINS
END DESIGN
