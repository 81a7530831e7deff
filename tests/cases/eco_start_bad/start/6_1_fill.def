# written 1970-01-01 00:00:00
# from build/top/results/ihp-sg13g2/potoo_rng/base/6_1_fill.odb
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN potoo_rng ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
ROW ROW_1 CoreSite 0 0 N DO 42 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - spare_g00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 960 0 ) N ;
    - u_flag_reg sg13g2_dfrbpq_1 + PLACED ( 4800 0 ) N ;
    - u_flag_buf sg13g2_buf_1 + PLACED ( 10080 0 ) N ;
END COMPONENTS
PINS 1 ;
    - flag + NET flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 20060 7560 ) W ;
END PINS
NETS 2 ;
    - flag ( PIN flag ) ( u_flag_buf X ) + USE SIGNAL ;
    - flag_q ( u_flag_reg Q ) ( u_flag_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
