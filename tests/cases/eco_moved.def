VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN meuse_mcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 4 ;
    - u_tie_high sg13g2_tiehi + PLACED ( 2400 3780 ) N ;
    - u_tie_low sg13g2_tielo + PLACED ( 4320 3780 ) N ;
    - u_reader sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
    - u_neighbour sg13g2_buf_1 + PLACED ( 10080 7560 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 4 ;
    - tie_high ( u_tie_high L_HI ) + USE SIGNAL ;
    - tie_low ( u_tie_low L_LO ) ( u_reader A ) + USE SIGNAL
      + ROUTED Metal2 ( 4800 5040 ) ( * 9240 )
      NEW Metal2 ( 4800 9240 ) ( 9840 * )
      NEW Metal2 ( 9840 5460 ) ( * 9240 )
      NEW Metal1 ( 4800 5040 ) Via1_XY
      NEW Metal1 ( 9840 5460 ) Via1_XY ;
    - reader_out ( u_reader X ) ( u_neighbour A ) + USE SIGNAL
      + ROUTED Metal2 ( 11520 5460 ) ( * 8820 )
      NEW Metal1 ( 11040 5460 ) Via1_XY
      NEW Metal1 ( 11040 8820 ) Via1_XY ;
    - neighbour_out ( u_neighbour X ) + USE SIGNAL ;
END NETS
END DESIGN
