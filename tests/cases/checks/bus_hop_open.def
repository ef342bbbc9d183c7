VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quailfinch_md ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 476320 240320 ) ;
COMPONENTS 2 ;
    - u_depth_ring.u_row0_station3.wr_data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 131976 200070 ) N ;
    - u_depth_ring.u_row0_station6.wr_data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 149976 200070 ) N ;
END COMPONENTS
NETS 1 ;
    - hop_open ( u_depth_ring.u_row0_station3.wr_data_reg\[0\]$_DFF_P_ QN ) ( u_depth_ring.u_row0_station6.wr_data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 133013 200205 ) ( 140000 * )
      NEW M2 ( 141000 200205 ) ( 150238 * ) ;
END NETS
END DESIGN
