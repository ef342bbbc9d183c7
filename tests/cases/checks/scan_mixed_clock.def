VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quailfinch_md ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1026 5130 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1026 5400 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1026 5670 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1026 5940 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1026 6210 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1026 6480 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1026 6750 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1026 7020 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1026 7290 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1026 7560 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1026 7830 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1026 8100 N DO 332 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1026 8370 FS DO 332 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1026 8640 N DO 332 BY 1 STEP 54 0 ;
TRACKS X 116 DO 249 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 124 STEP 80 LAYER Pad ;
TRACKS X 116 DO 249 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 124 STEP 80 LAYER M9 ;
TRACKS X 116 DO 249 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 124 STEP 80 LAYER M8 ;
TRACKS X 16 DO 313 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 12 DO 417 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M5 ;
TRACKS X 45 DO 554 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
TRACKS X 9 DO 556 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 278 STEP 36 LAYER M3 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 37 STEP 270 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 278 STEP 36 LAYER M1 ;
COMPONENTS 67 ;
    - u_gate2 ICGx1_ASAP7_75t_R + PLACED ( 6966 1080 ) N ;
    - u_register_port.u_req_sync.meta$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9396 1620 ) N ;
    - u_scan_inv7 INVx1_ASAP7_75t_R + PLACED ( 8586 3240 ) N ;
    - u_scan_out0 AND2x2_ASAP7_75t_R + PLACED ( 9072 3780 ) N ;
    - u_scan_out1 AND2x2_ASAP7_75t_R + PLACED ( 13500 1080 ) N ;
    - u_scan_out10 AND2x2_ASAP7_75t_R + PLACED ( 8748 3240 ) N ;
    - u_scan_out11 AND2x2_ASAP7_75t_R + PLACED ( 6588 1350 ) FS ;
    - u_scan_out12 AND2x2_ASAP7_75t_R + PLACED ( 12096 3240 ) N ;
    - u_scan_out13 AND2x2_ASAP7_75t_R + PLACED ( 11448 1080 ) N ;
    - u_scan_out14 AND2x2_ASAP7_75t_R + PLACED ( 13986 1350 ) FS ;
    - u_scan_out15 AND2x2_ASAP7_75t_R + PLACED ( 8964 1620 ) N ;
    - u_scan_out2 AND2x2_ASAP7_75t_R + PLACED ( 8316 1080 ) N ;
    - u_scan_out3 AND2x2_ASAP7_75t_R + PLACED ( 11070 3240 ) N ;
    - u_scan_out4 AND2x2_ASAP7_75t_R + PLACED ( 8532 4320 ) N ;
    - u_scan_out5 AND2x2_ASAP7_75t_R + PLACED ( 10908 1620 ) N ;
    - u_scan_out6 AND2x2_ASAP7_75t_R + PLACED ( 8964 1890 ) FS ;
    - u_scan_out7 AND2x2_ASAP7_75t_R + PLACED ( 9342 2970 ) FS ;
    - u_scan_out8 AND2x2_ASAP7_75t_R + PLACED ( 6804 1620 ) N ;
    - u_scan_out9 AND2x2_ASAP7_75t_R + PLACED ( 12312 2700 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 11016 5940 ) N ;
    - u_unit0.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10314 4050 ) FS ;
    - u_unit0.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9882 3780 ) N ;
    - u_unit0.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9126 4320 ) N ;
    - u_unit1.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12582 1620 ) N ;
    - u_unit1.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 13230 1890 ) FS ;
    - u_unit1.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 13392 2430 ) FS ;
    - u_unit10.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6912 4050 ) FS ;
    - u_unit10.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7182 4320 ) N ;
    - u_unit10.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7614 3780 ) N ;
    - u_unit11.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5130 2430 ) FS ;
    - u_unit11.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5076 1350 ) FS ;
    - u_unit11.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5346 1620 ) N ;
    - u_unit12.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11448 3780 ) N ;
    - u_unit12.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12042 4050 ) FS ;
    - u_unit12.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12150 3510 ) FS ;
    - u_unit13.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9342 2160 ) N ;
    - u_unit13.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10098 2430 ) FS ;
    - u_unit13.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - u_unit14.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12636 1350 ) FS ;
    - u_unit14.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 13284 2160 ) N ;
    - u_unit14.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 13932 1620 ) N ;
    - u_unit15.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9018 1350 ) FS ;
    - u_unit15.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9288 1890 ) FS ;
    - u_unit2.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7614 1620 ) N ;
    - u_unit2.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7452 1350 ) FS ;
    - u_unit2.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7560 1890 ) FS ;
    - u_unit3.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8694 3510 ) FS ;
    - u_unit3.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9288 3240 ) N ;
    - u_unit3.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10098 3510 ) FS ;
    - u_unit4.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10692 4320 ) N ;
    - u_unit4.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9990 4590 ) FS ;
    - u_unit4.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8262 4050 ) FS ;
    - u_unit5.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10368 1350 ) FS ;
    - u_unit5.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11070 1890 ) FS ;
    - u_unit5.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11232 1620 ) N ;
    - u_unit6.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7020 2700 ) N ;
    - u_unit6.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7074 2160 ) N ;
    - u_unit6.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7722 2430 ) FS ;
    - u_unit7.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6156 3240 ) N ;
    - u_unit7.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6264 3780 ) N ;
    - u_unit7.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6912 3510 ) FS ;
    - u_unit8.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
    - u_unit8.data_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5130 2160 ) N ;
    - u_unit8.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5454 1890 ) FS ;
    - u_unit9.data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11610 2970 ) FS ;
    - u_unit9.data_reg\[1\]$_DFF_P_ SDFLx1_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
    - u_unit9.data_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12636 2700 ) N ;
END COMPONENTS
PINS 37 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11724 42 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11340 42 ) N ;
    - reg_rst_n + NET reg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9900 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10092 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10956 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9708 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9612 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10188 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9516 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11052 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9324 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11148 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9228 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9132 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11436 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10380 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8940 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8844 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9996 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10476 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9036 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9420 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8652 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10572 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11628 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11244 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8556 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10668 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8748 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11532 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8460 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10764 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9804 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10284 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8364 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10860 42 ) N ;
END PINS
NETS 88 ;
    - c0_q0 ( u_unit0.data_reg\[1\]$_DFF_P_ SI ) ( u_unit0.data_reg\[0\]$_DFF_P_ QN ) ( u_unit0.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c0_q1 ( u_unit0.data_reg\[2\]$_DFF_P_ SI ) ( u_unit0.data_reg\[1\]$_DFF_P_ QN ) ( u_unit0.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c0_q2 ( u_unit0.data_reg\[2\]$_DFF_P_ QN ) ( u_unit0.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out0 A ) + USE SIGNAL ;
    - c10_q0 ( u_unit10.data_reg\[1\]$_DFF_P_ SI ) ( u_unit10.data_reg\[0\]$_DFF_P_ QN ) ( u_unit10.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c10_q1 ( u_unit10.data_reg\[2\]$_DFF_P_ SI ) ( u_unit10.data_reg\[1\]$_DFF_P_ QN ) ( u_unit10.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c10_q2 ( u_unit10.data_reg\[2\]$_DFF_P_ QN ) ( u_unit10.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out10 A ) + USE SIGNAL ;
    - c11_q0 ( u_unit11.data_reg\[1\]$_DFF_P_ SI ) ( u_unit11.data_reg\[0\]$_DFF_P_ QN ) ( u_unit11.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c11_q1 ( u_unit11.data_reg\[2\]$_DFF_P_ SI ) ( u_unit11.data_reg\[1\]$_DFF_P_ QN ) ( u_unit11.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c11_q2 ( u_unit11.data_reg\[2\]$_DFF_P_ QN ) ( u_unit11.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out11 A ) + USE SIGNAL ;
    - c12_q0 ( u_unit12.data_reg\[1\]$_DFF_P_ SI ) ( u_unit12.data_reg\[0\]$_DFF_P_ QN ) ( u_unit12.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c12_q1 ( u_unit12.data_reg\[2\]$_DFF_P_ SI ) ( u_unit12.data_reg\[1\]$_DFF_P_ QN ) ( u_unit12.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c12_q2 ( u_unit12.data_reg\[2\]$_DFF_P_ QN ) ( u_unit12.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out12 A ) + USE SIGNAL ;
    - c13_q0 ( u_unit13.data_reg\[1\]$_DFF_P_ SI ) ( u_unit13.data_reg\[0\]$_DFF_P_ QN ) ( u_unit13.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c13_q1 ( u_unit13.data_reg\[2\]$_DFF_P_ SI ) ( u_unit13.data_reg\[1\]$_DFF_P_ QN ) ( u_unit13.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c13_q2 ( u_unit13.data_reg\[2\]$_DFF_P_ QN ) ( u_unit13.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out13 A ) + USE SIGNAL ;
    - c14_q0 ( u_unit14.data_reg\[1\]$_DFF_P_ SI ) ( u_unit14.data_reg\[0\]$_DFF_P_ QN ) ( u_unit14.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c14_q1 ( u_unit14.data_reg\[2\]$_DFF_P_ SI ) ( u_unit14.data_reg\[1\]$_DFF_P_ QN ) ( u_unit14.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c14_q2 ( u_unit14.data_reg\[2\]$_DFF_P_ QN ) ( u_unit14.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out14 A ) + USE SIGNAL ;
    - c15_q0 ( u_unit15.data_reg\[0\]$_DFF_P_ QN ) ( u_unit15.data_reg\[0\]$_DFF_P_ D ) ( u_register_port.u_req_sync.meta$_DFF_P_ SI ) + USE SIGNAL ;
    - c15_q1 ( u_unit15.data_reg\[2\]$_DFF_P_ SI ) ( u_register_port.u_req_sync.meta$_DFF_P_ QN ) ( u_register_port.u_req_sync.meta$_DFF_P_ D ) + USE SIGNAL ;
    - c15_q2 ( u_unit15.data_reg\[2\]$_DFF_P_ QN ) ( u_unit15.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out15 A ) + USE SIGNAL ;
    - c1_q0 ( u_unit1.data_reg\[1\]$_DFF_P_ SI ) ( u_unit1.data_reg\[0\]$_DFF_P_ QN ) ( u_unit1.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c1_q1 ( u_unit1.data_reg\[2\]$_DFF_P_ SI ) ( u_unit1.data_reg\[1\]$_DFF_P_ QN ) ( u_unit1.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c1_q2 ( u_unit1.data_reg\[2\]$_DFF_P_ QN ) ( u_unit1.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out1 A ) + USE SIGNAL ;
    - c2_q0 ( u_unit2.data_reg\[1\]$_DFF_P_ SI ) ( u_unit2.data_reg\[0\]$_DFF_P_ QN ) ( u_unit2.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c2_q1 ( u_unit2.data_reg\[2\]$_DFF_P_ SI ) ( u_unit2.data_reg\[1\]$_DFF_P_ QN ) ( u_unit2.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c2_q2 ( u_unit2.data_reg\[2\]$_DFF_P_ QN ) ( u_unit2.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out2 A ) + USE SIGNAL ;
    - c3_q0 ( u_unit3.data_reg\[1\]$_DFF_P_ SI ) ( u_unit3.data_reg\[0\]$_DFF_P_ QN ) ( u_unit3.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c3_q1 ( u_unit3.data_reg\[2\]$_DFF_P_ SI ) ( u_unit3.data_reg\[1\]$_DFF_P_ QN ) ( u_unit3.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c3_q2 ( u_unit3.data_reg\[2\]$_DFF_P_ QN ) ( u_unit3.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out3 A ) + USE SIGNAL ;
    - c4_q0 ( u_unit4.data_reg\[1\]$_DFF_P_ SI ) ( u_unit4.data_reg\[0\]$_DFF_P_ QN ) ( u_unit4.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c4_q1 ( u_unit4.data_reg\[2\]$_DFF_P_ SI ) ( u_unit4.data_reg\[1\]$_DFF_P_ QN ) ( u_unit4.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c4_q2 ( u_unit4.data_reg\[2\]$_DFF_P_ QN ) ( u_unit4.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out4 A ) + USE SIGNAL ;
    - c5_q0 ( u_unit5.data_reg\[1\]$_DFF_P_ SI ) ( u_unit5.data_reg\[0\]$_DFF_P_ QN ) ( u_unit5.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c5_q1 ( u_unit5.data_reg\[2\]$_DFF_P_ SI ) ( u_unit5.data_reg\[1\]$_DFF_P_ QN ) ( u_unit5.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c5_q2 ( u_unit5.data_reg\[2\]$_DFF_P_ QN ) ( u_unit5.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out5 A ) + USE SIGNAL ;
    - c6_q0 ( u_unit6.data_reg\[1\]$_DFF_P_ SI ) ( u_unit6.data_reg\[0\]$_DFF_P_ QN ) ( u_unit6.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c6_q1 ( u_unit6.data_reg\[2\]$_DFF_P_ SI ) ( u_unit6.data_reg\[1\]$_DFF_P_ QN ) ( u_unit6.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c6_q2 ( u_unit6.data_reg\[2\]$_DFF_P_ QN ) ( u_unit6.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out6 A ) + USE SIGNAL ;
    - c7_buf ( u_scan_out7 A ) ( u_scan_inv7 Y ) + USE SIGNAL ;
    - c7_q0 ( u_unit7.data_reg\[1\]$_DFF_P_ SI ) ( u_unit7.data_reg\[0\]$_DFF_P_ QN ) ( u_unit7.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c7_q1 ( u_unit7.data_reg\[2\]$_DFF_P_ SI ) ( u_unit7.data_reg\[1\]$_DFF_P_ QN ) ( u_unit7.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c7_q2 ( u_unit7.data_reg\[2\]$_DFF_P_ QN ) ( u_unit7.data_reg\[2\]$_DFF_P_ D ) ( u_scan_inv7 A ) + USE SIGNAL ;
    - c8_q0 ( u_unit8.data_reg\[1\]$_DFF_P_ SI ) ( u_unit8.data_reg\[0\]$_DFF_P_ QN ) ( u_unit8.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c8_q1 ( u_unit8.data_reg\[2\]$_DFF_P_ SI ) ( u_unit8.data_reg\[1\]$_DFF_P_ QN ) ( u_unit8.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c8_q2 ( u_unit8.data_reg\[2\]$_DFF_P_ QN ) ( u_unit8.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out8 A ) + USE SIGNAL ;
    - c9_q0 ( u_unit9.data_reg\[1\]$_DFF_P_ SI ) ( u_unit9.data_reg\[0\]$_DFF_P_ QN ) ( u_unit9.data_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - c9_q1 ( u_unit9.data_reg\[2\]$_DFF_P_ SI ) ( u_unit9.data_reg\[1\]$_DFF_P_ QN ) ( u_unit9.data_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - c9_q2 ( u_unit9.data_reg\[2\]$_DFF_P_ QN ) ( u_unit9.data_reg\[2\]$_DFF_P_ D ) ( u_scan_out9 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_unit9.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit9.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit9.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit8.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit8.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit8.data_reg\[0\]$_DFF_P_ CLK )
      ( u_unit7.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit7.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit7.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit6.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit6.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit6.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit5.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit5.data_reg\[1\]$_DFF_P_ CLK )
      ( u_unit5.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit4.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit4.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit4.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit3.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit3.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit14.data_reg\[2\]$_DFF_P_ CLK )
      ( u_unit14.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit14.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit13.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit13.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit13.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit12.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit12.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit12.data_reg\[0\]$_DFF_P_ CLK )
      ( u_unit11.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit11.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit11.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit10.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit10.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit10.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit1.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit1.data_reg\[1\]$_DFF_P_ CLK )
      ( u_unit1.data_reg\[0\]$_DFF_P_ CLK ) ( u_unit0.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit0.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit0.data_reg\[0\]$_DFF_P_ CLK ) ( u_gate2 CLK ) + USE SIGNAL ;
    - gclk2 ( u_unit2.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit2.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit2.data_reg\[0\]$_DFF_P_ CLK ) ( u_gate2 GCLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( u_unit3.data_reg\[1\]$_DFF_P_ CLK ) ( u_unit15.data_reg\[2\]$_DFF_P_ CLK ) ( u_unit15.data_reg\[0\]$_DFF_P_ CLK ) ( u_register_port.u_req_sync.meta$_DFF_P_ CLK ) + USE SIGNAL ;
    - reg_rst_n ( PIN reg_rst_n ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_gate2 ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_unit9.data_reg\[2\]$_DFF_P_ SE ) ( u_unit9.data_reg\[1\]$_DFF_P_ SE ) ( u_unit9.data_reg\[0\]$_DFF_P_ SE ) ( u_unit8.data_reg\[2\]$_DFF_P_ SE ) ( u_unit8.data_reg\[1\]$_DFF_P_ SE ) ( u_unit8.data_reg\[0\]$_DFF_P_ SE )
      ( u_unit7.data_reg\[2\]$_DFF_P_ SE ) ( u_unit7.data_reg\[1\]$_DFF_P_ SE ) ( u_unit7.data_reg\[0\]$_DFF_P_ SE ) ( u_unit6.data_reg\[2\]$_DFF_P_ SE ) ( u_unit6.data_reg\[1\]$_DFF_P_ SE ) ( u_unit6.data_reg\[0\]$_DFF_P_ SE ) ( u_unit5.data_reg\[2\]$_DFF_P_ SE ) ( u_unit5.data_reg\[1\]$_DFF_P_ SE )
      ( u_unit5.data_reg\[0\]$_DFF_P_ SE ) ( u_unit4.data_reg\[2\]$_DFF_P_ SE ) ( u_unit4.data_reg\[1\]$_DFF_P_ SE ) ( u_unit4.data_reg\[0\]$_DFF_P_ SE ) ( u_unit3.data_reg\[2\]$_DFF_P_ SE ) ( u_unit3.data_reg\[1\]$_DFF_P_ SE ) ( u_unit3.data_reg\[0\]$_DFF_P_ SE ) ( u_unit2.data_reg\[2\]$_DFF_P_ SE )
      ( u_unit2.data_reg\[1\]$_DFF_P_ SE ) ( u_unit2.data_reg\[0\]$_DFF_P_ SE ) ( u_unit15.data_reg\[2\]$_DFF_P_ SE ) ( u_unit15.data_reg\[0\]$_DFF_P_ SE ) ( u_unit14.data_reg\[2\]$_DFF_P_ SE ) ( u_unit14.data_reg\[1\]$_DFF_P_ SE ) ( u_unit14.data_reg\[0\]$_DFF_P_ SE ) ( u_unit13.data_reg\[2\]$_DFF_P_ SE )
      ( u_unit13.data_reg\[1\]$_DFF_P_ SE ) ( u_unit13.data_reg\[0\]$_DFF_P_ SE ) ( u_unit12.data_reg\[2\]$_DFF_P_ SE ) ( u_unit12.data_reg\[1\]$_DFF_P_ SE ) ( u_unit12.data_reg\[0\]$_DFF_P_ SE ) ( u_unit11.data_reg\[2\]$_DFF_P_ SE ) ( u_unit11.data_reg\[1\]$_DFF_P_ SE ) ( u_unit11.data_reg\[0\]$_DFF_P_ SE )
      ( u_unit10.data_reg\[2\]$_DFF_P_ SE ) ( u_unit10.data_reg\[1\]$_DFF_P_ SE ) ( u_unit10.data_reg\[0\]$_DFF_P_ SE ) ( u_unit1.data_reg\[2\]$_DFF_P_ SE ) ( u_unit1.data_reg\[1\]$_DFF_P_ SE ) ( u_unit1.data_reg\[0\]$_DFF_P_ SE ) ( u_unit0.data_reg\[2\]$_DFF_P_ SE ) ( u_unit0.data_reg\[1\]$_DFF_P_ SE )
      ( u_unit0.data_reg\[0\]$_DFF_P_ SE ) ( u_scan_out9 B ) ( u_scan_out8 B ) ( u_scan_out7 B ) ( u_scan_out6 B ) ( u_scan_out5 B ) ( u_scan_out4 B ) ( u_scan_out3 B )
      ( u_scan_out2 B ) ( u_scan_out15 B ) ( u_scan_out14 B ) ( u_scan_out13 B ) ( u_scan_out12 B ) ( u_scan_out11 B ) ( u_scan_out10 B ) ( u_scan_out1 B )
      ( u_scan_out0 B ) ( u_register_port.u_req_sync.meta$_DFF_P_ SE ) ( u_gate2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_unit0.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_unit10.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_unit11.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_unit12.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_unit13.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_unit14.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_unit15.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_unit1.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_unit2.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_unit3.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_unit4.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_unit5.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_unit6.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_unit7.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_unit8.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_unit9.data_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan_out0 Y ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_scan_out10 Y ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_scan_out11 Y ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_scan_out12 Y ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_scan_out13 Y ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_scan_out14 Y ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_scan_out15 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_scan_out1 Y ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_scan_out2 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_scan_out3 Y ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_scan_out4 Y ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_scan_out5 Y ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_scan_out6 Y ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_scan_out7 Y ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_scan_out8 Y ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_scan_out9 Y ) + USE SIGNAL ;
    - tie_lo ( u_tie L ) + USE SIGNAL ;
END NETS
END DESIGN
