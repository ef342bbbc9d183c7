VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quailfinch_md ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 476320 240320 ) ;
COMPONENTS 25 ;
    - u_ingress.ring_wr_data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3996 200070 ) N ;
    - u_depth_ring.u_row0_station3.wr_data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 131976 200070 ) N ;
    - u_depth_ring.u_row0_station6.wr_data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 329994 200070 ) N ;
    - u_depth_ring.u_row0_station9.wr_data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 395010 200070 ) N ;
    - u_depth_ring.u_row0_rowend.data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 445014 200070 ) N ;
    - u_depth_ring.u_drop0.data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 445014 140130 ) N ;
    - u_depth_ring.u_drop1.data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 445014 89910 ) N ;
    - u_compound.beat_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 399978 59940 ) N ;
    - hop_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 67986 200070 ) N ;
    - hop_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 231012 200070 ) N ;
    - hop_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 362502 200070 ) N ;
    - hop_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 420012 200070 ) N ;
    - hop_buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 445014 170100 ) N ;
    - hop_buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 445014 115020 ) N ;
    - hop_buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 422496 75060 ) N ;
    - u_source_buffer.u_read0.data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40014 49950 ) N ;
    - u_source_buffer.u_read1.data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 160002 49950 ) N ;
    - u_compound.source_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 300024 59940 ) N ;
    - hop_buffer_14 BUFx2_ASAP7_75t_R + PLACED ( 100008 49950 ) N ;
    - hop_buffer_16 BUFx2_ASAP7_75t_R + PLACED ( 229986 55080 ) N ;
    - u_cost_unit.rec_data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 420012 39960 ) N ;
    - u_record_buffer.out_data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 439992 59940 ) N ;
    - u_egress.dec_data_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 468018 117990 ) N ;
    - hop_buffer_18 BUFx2_ASAP7_75t_R + PLACED ( 430002 49950 ) N ;
    - hop_buffer_20 BUFx2_ASAP7_75t_R + PLACED ( 453978 89100 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 238160 42 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 476278 120160 ) N ;
END PINS
NETS 24 ;
    - hop_0_q ( u_ingress.ring_wr_data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_0 A ) + USE SIGNAL ;
    - hop_1_d ( hop_buffer_0 Y ) ( u_depth_ring.u_row0_station3.wr_data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_2_q ( u_depth_ring.u_row0_station3.wr_data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_2 A ) + USE SIGNAL ;
    - hop_3_d ( hop_buffer_2 Y ) ( u_depth_ring.u_row0_station6.wr_data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_4_q ( u_depth_ring.u_row0_station6.wr_data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_4 A ) + USE SIGNAL ;
    - hop_5_d ( hop_buffer_4 Y ) ( u_depth_ring.u_row0_station9.wr_data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_6_q ( u_depth_ring.u_row0_station9.wr_data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_6 A ) + USE SIGNAL ;
    - hop_7_d ( hop_buffer_6 Y ) ( u_depth_ring.u_row0_rowend.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_8_q ( u_depth_ring.u_row0_rowend.data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_8 A ) + USE SIGNAL ;
    - hop_9_d ( hop_buffer_8 Y ) ( u_depth_ring.u_drop0.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_10_q ( u_depth_ring.u_drop0.data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_10 A ) + USE SIGNAL ;
    - hop_11_d ( hop_buffer_10 Y ) ( u_depth_ring.u_drop1.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_12_q ( u_depth_ring.u_drop1.data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_12 A ) + USE SIGNAL ;
    - hop_13_d ( hop_buffer_12 Y ) ( u_compound.beat_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_14_q ( u_source_buffer.u_read0.data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_14 A ) + USE SIGNAL ;
    - hop_15_d ( hop_buffer_14 Y ) ( u_source_buffer.u_read1.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_16_q ( u_source_buffer.u_read1.data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_16 A ) + USE SIGNAL ;
    - hop_17_d ( hop_buffer_16 Y ) ( u_compound.source_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_18_q ( u_cost_unit.rec_data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_18 A ) + USE SIGNAL ;
    - hop_19_d ( hop_buffer_18 Y ) ( u_record_buffer.out_data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hop_20_q ( u_record_buffer.out_data_reg\[0\]$_DFF_P_ QN ) ( hop_buffer_20 A ) + USE SIGNAL ;
    - hop_21_d ( hop_buffer_20 Y ) ( u_egress.dec_data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - dec_data\[0\] ( u_egress.dec_data_reg\[0\]$_DFF_P_ QN ) ( PIN dec_data[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_ingress.ring_wr_data_reg\[0\]$_DFF_P_ CLK ) ( u_depth_ring.u_row0_station3.wr_data_reg\[0\]$_DFF_P_ CLK ) ( u_depth_ring.u_row0_station6.wr_data_reg\[0\]$_DFF_P_ CLK ) ( u_depth_ring.u_row0_station9.wr_data_reg\[0\]$_DFF_P_ CLK ) ( u_depth_ring.u_row0_rowend.data_reg\[0\]$_DFF_P_ CLK ) ( u_depth_ring.u_drop0.data_reg\[0\]$_DFF_P_ CLK ) ( u_depth_ring.u_drop1.data_reg\[0\]$_DFF_P_ CLK ) ( u_compound.beat_reg\[0\]$_DFF_P_ CLK ) ( u_source_buffer.u_read0.data_reg\[0\]$_DFF_P_ CLK ) ( u_source_buffer.u_read1.data_reg\[0\]$_DFF_P_ CLK ) ( u_compound.source_reg\[0\]$_DFF_P_ CLK ) ( u_cost_unit.rec_data_reg\[0\]$_DFF_P_ CLK ) ( u_record_buffer.out_data_reg\[0\]$_DFF_P_ CLK ) ( u_egress.dec_data_reg\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
