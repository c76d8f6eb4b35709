VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61020 88020 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1077 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1077 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1077 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 1077 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 1077 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 1077 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 1077 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 1077 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 1077 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 1077 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 1375 STEP 64 LAYER M6 ;
COMPONENTS 11 ;
    - u_bank.u_high.u_ram fakeram_256x128 + FIXED ( 600 3400 ) FN ;
    - u_bank.u_low.u_ram fakeram_256x128 + FIXED ( 42000 3400 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
    - u_inv0 INVx2_ASAP7_75t_R + PLACED ( 28000 540 ) N ;
    - u_ckinv0 CKINVDCx5p33_ASAP7_75t_R + PLACED ( 28000 810 ) FS ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 1080 ) N ;
    - u_ckinv1 CKINVDCx8_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - r2 SDFHx1_ASAP7_75t_R + PLACED ( 34000 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 31000 810 ) FS ;
    - u_hold0 HB1xp67_ASAP7_75t_R + PLACED ( 30000 540 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 24000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 26000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 28000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 30000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 20000 ) ( 61020 50000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 10000 ) ( 61020 10000 )
      NEW M6 288 + SHAPE STRIPE ( 0 60000 ) ( 61020 60000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 60480 540 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 12000 ) ( 61020 12000 )
      NEW M6 288 + SHAPE STRIPE ( 0 62000 ) ( 61020 62000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 60480 810 ) ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r0 SE ) ( r1 SE ) ( r2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_inv0 A ) + USE SIGNAL ;
    - scan_in_inverted ( u_inv0 Y ) ( u_ckinv0 A ) + USE SIGNAL ;
    - scan_in_buffered ( u_ckinv0 Y ) ( r0 SI ) + USE SIGNAL ;
    - q0 ( r0 QN ) ( r1 SI ) + USE SIGNAL ;
    - q1 ( r1 QN ) ( u_ckinv1 A ) + USE SIGNAL ;
    - q1_inverted ( u_ckinv1 Y ) ( r2 SI ) + USE SIGNAL ;
    - q2 ( r2 QN ) ( u_buf0 A ) + USE SIGNAL ;
    - q2_buffered ( u_buf0 Y ) ( u_hold0 A ) + USE SIGNAL ;
    - scan_out[0] ( u_hold0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
