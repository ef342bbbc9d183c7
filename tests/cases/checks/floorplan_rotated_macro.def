VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quailfinch_md ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 475200 239760 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 8720 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 237330 FS DO 8720 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
    - u_depth_ring.u_row0_col0.u_macro fakeram7_64x256 + FIXED ( 10206 190800 ) N ;
    - u_depth_ring.u_row0_col1.u_macro fakeram7_64x256 + FIXED ( 51462 190800 ) N ;
    - u_depth_ring.u_row0_col2.u_macro fakeram7_64x256 + FIXED ( 92718 190800 ) N ;
    - u_depth_ring.u_row0_col3.u_macro fakeram7_64x256 + FIXED ( 142020 190800 ) N ;
    - u_depth_ring.u_row0_col4.u_macro fakeram7_64x256 + FIXED ( 183276 190800 ) N ;
    - u_depth_ring.u_row0_col5.u_macro fakeram7_64x256 + FIXED ( 224532 190800 ) N ;
    - u_depth_ring.u_row0_col6.u_macro fakeram7_64x256 + FIXED ( 273834 190800 ) N ;
    - u_depth_ring.u_row0_col7.u_macro fakeram7_64x256 + FIXED ( 315090 190800 ) N ;
    - u_depth_ring.u_row0_col8.u_macro fakeram7_64x256 + FIXED ( 356346 190800 ) N ;
    - u_depth_ring.u_row0_col9.u_macro fakeram7_64x256 + FIXED ( 405648 190800 ) N ;
    - u_depth_ring.u_row1_col0.u_macro fakeram7_64x256 + FIXED ( 10206 144000 ) N ;
    - u_depth_ring.u_row1_col1.u_macro fakeram7_64x256 + FIXED ( 51462 144000 ) N ;
    - u_depth_ring.u_row1_col2.u_macro fakeram7_64x256 + FIXED ( 92718 144000 ) N ;
    - u_depth_ring.u_row1_col3.u_macro fakeram7_64x256 + FIXED ( 142020 144000 ) N ;
    - u_depth_ring.u_row1_col4.u_macro fakeram7_64x256 + FIXED ( 183276 144000 ) S ;
    - u_depth_ring.u_row1_col5.u_macro fakeram7_64x256 + FIXED ( 224532 144000 ) N ;
    - u_depth_ring.u_row1_col6.u_macro fakeram7_64x256 + FIXED ( 273834 144000 ) N ;
    - u_depth_ring.u_row1_col7.u_macro fakeram7_64x256 + FIXED ( 315090 144000 ) N ;
    - u_depth_ring.u_row1_col8.u_macro fakeram7_64x256 + FIXED ( 356346 144000 ) N ;
    - u_depth_ring.u_row1_col9.u_macro fakeram7_64x256 + FIXED ( 405648 144000 ) N ;
    - u_depth_ring.u_row2_col0.u_macro fakeram7_64x256 + FIXED ( 10206 97200 ) N ;
    - u_depth_ring.u_row2_col1.u_macro fakeram7_64x256 + FIXED ( 51462 97200 ) N ;
    - u_depth_ring.u_row2_col2.u_macro fakeram7_64x256 + FIXED ( 92718 97200 ) N ;
    - u_depth_ring.u_row2_col3.u_macro fakeram7_64x256 + FIXED ( 142020 97200 ) N ;
    - u_depth_ring.u_row2_col4.u_macro fakeram7_64x256 + FIXED ( 183276 97200 ) N ;
    - u_depth_ring.u_row2_col5.u_macro fakeram7_64x256 + FIXED ( 224532 97200 ) N ;
    - u_depth_ring.u_row2_col6.u_macro fakeram7_64x256 + FIXED ( 273834 97200 ) N ;
    - u_depth_ring.u_row2_col7.u_macro fakeram7_64x256 + FIXED ( 315090 97200 ) N ;
    - u_depth_ring.u_row2_col8.u_macro fakeram7_64x256 + FIXED ( 356346 97200 ) N ;
    - u_depth_ring.u_row2_col9.u_macro fakeram7_64x256 + FIXED ( 405648 97200 ) N ;
    - u_source_buffer.u_buffer0_bank0.u_macro fakeram7_64x256 + FIXED ( 10206 2160 ) N ;
    - u_source_buffer.u_buffer0_bank1.u_macro fakeram7_64x256 + FIXED ( 51462 2160 ) N ;
    - u_source_buffer.u_buffer1_bank0.u_macro fakeram7_64x256 + FIXED ( 92718 2160 ) N ;
    - u_source_buffer.u_buffer1_bank1.u_macro fakeram7_64x256 + FIXED ( 133974 2160 ) N ;
    - u_context_unit.u_above_line.u_macro fakeram_256x128 + FIXED ( 456300 2160 ) N ;
    - u_record_buffer.u_record_mem0.u_macro fakeram7_128x64 + FIXED ( 431568 2160 ) N ;
    - u_record_buffer.u_record_mem1.u_macro fakeram7_128x64 + FIXED ( 431568 23760 ) N ;
    - u_context_unit.u_cost_table.u_macro fakeram7_256x32 + FIXED ( 431568 45360 ) N ;
END COMPONENTS
PINS 5 ;
    - pred_data[0] + NET pred_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 200000 ) N ;
    - src_valid + NET src_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 90000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 475158 118000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 237000 42 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 380000 42 ) N ;
END PINS
END DESIGN
