VERSION 5.8 ;
DESIGN eco_reroutes_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 20000 ) ;
FILLS 2 ;
    - LAYER Metal2 RECT ( 20000 2000 ) ( 23000 5000 ) ;
    - LAYER Metal2 RECT ( 31000 2000 ) ( 34000 5000 ) ;
END FILLS
NETS 4 ;
    - n_listed ( u_a Y ) ( u_b A ) ( u_x A ) + USE SIGNAL
      + ROUTED Metal2 ( 1200 1000 ) ( * 9000 )
      NEW Metal1 ( 1200 1000 ) Via1_XY ;
    - n_near ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 5000 ) ( 2000 * )
      NEW Metal3 ( 2000 5400 ) ( 8000 * )
      NEW Metal3 ( 2000 5000 ) ( * 5400 ) ;
    - n_far ( u_e Y ) ( u_f A ) + USE SIGNAL
      + ROUTED Metal3 ( 400000 6000 ) ( 500000 * ) ;
    - n_moved ( u_g Y ) ( u_k A ) + USE SIGNAL
      + ROUTED Metal2 ( 300000 1000 ) ( * 9000 ) ;
END NETS
END DESIGN
