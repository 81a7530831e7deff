VERSION 5.8 ;
DESIGN eco_wire_bad ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- n_kept ( u_a Y ) ( u_b A ) + USE SIGNAL
  + ROUTED Metal2 ( 1000 2000 ) ( * 7000 ) Via2
    NEW Metal3 ( 1000 7000 ) ( 4000 * ) ;
- n_odd ( u_c Y ) ( u_d A ) + USE SIGNAL
  + ROUTED Metal2 ( 1000 2000 ) ( * 7000 )
    NEW Metal3 TAPER 1000 7000 4000 ;
END NETS
END DESIGN
