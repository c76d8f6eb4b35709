VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61020 88020 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 1110 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 1375 STEP 64 LAYER M6 ;
COMPONENTS 191 ;
    - u_bank.u_high.u_ram fakeram_256x128 + FIXED ( 600 3400 ) FN ;
    - u_bank.u_low.u_ram fakeram_256x128 + FIXED ( 43700 3400 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
    - u_inv0 INVx2_ASAP7_75t_R + PLACED ( 28000 540 ) N ;
    - u_ckinv0 CKINVDCx5p33_ASAP7_75t_R + PLACED ( 28000 810 ) FS ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 1080 ) N ;
    - u_ckinv1 CKINVDCx8_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - r2 SDFHx1_ASAP7_75t_R + PLACED ( 34000 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 31000 810 ) FS ;
    - u_hold0 HB1xp67_ASAP7_75t_R + PLACED ( 30000 540 ) N ;
    - cts_buf0 BUFx24_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - cts_buf1 BUFx24_ASAP7_75t_R + PLACED ( 3700 1350 ) FS ;
    - cts_buf2 BUFx24_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - cts_buf3 BUFx24_ASAP7_75t_R + PLACED ( 7100 1350 ) FS ;
    - cts_buf4 BUFx24_ASAP7_75t_R + PLACED ( 8800 1350 ) FS ;
    - cts_buf5 BUFx24_ASAP7_75t_R + PLACED ( 10500 1350 ) FS ;
    - cts_buf6 BUFx24_ASAP7_75t_R + PLACED ( 12200 1350 ) FS ;
    - cts_buf7 BUFx24_ASAP7_75t_R + PLACED ( 13900 1350 ) FS ;
    - cts_buf8 BUFx24_ASAP7_75t_R + PLACED ( 15600 1350 ) FS ;
    - cts_buf9 BUFx24_ASAP7_75t_R + PLACED ( 17300 1350 ) FS ;
    - cts_buf10 BUFx24_ASAP7_75t_R + PLACED ( 19000 1350 ) FS ;
    - cts_buf11 BUFx24_ASAP7_75t_R + PLACED ( 20700 1350 ) FS ;
    - cts_buf12 BUFx24_ASAP7_75t_R + PLACED ( 22400 1350 ) FS ;
    - cts_buf13 BUFx24_ASAP7_75t_R + PLACED ( 24100 1350 ) FS ;
    - cts_buf14 BUFx24_ASAP7_75t_R + PLACED ( 25800 1350 ) FS ;
    - cts_buf15 BUFx24_ASAP7_75t_R + PLACED ( 27500 1350 ) FS ;
    - cts_buf16 BUFx24_ASAP7_75t_R + PLACED ( 29200 1350 ) FS ;
    - cts_buf17 BUFx24_ASAP7_75t_R + PLACED ( 30900 1350 ) FS ;
    - cts_buf18 BUFx24_ASAP7_75t_R + PLACED ( 32600 1350 ) FS ;
    - cts_buf19 BUFx24_ASAP7_75t_R + PLACED ( 34300 1350 ) FS ;
    - cts_buf20 BUFx24_ASAP7_75t_R + PLACED ( 36000 1350 ) FS ;
    - cts_buf21 BUFx24_ASAP7_75t_R + PLACED ( 37700 1350 ) FS ;
    - cts_buf22 BUFx24_ASAP7_75t_R + PLACED ( 39400 1350 ) FS ;
    - cts_buf23 BUFx24_ASAP7_75t_R + PLACED ( 41100 1350 ) FS ;
    - cts_buf24 BUFx24_ASAP7_75t_R + PLACED ( 42800 1350 ) FS ;
    - cts_buf25 BUFx24_ASAP7_75t_R + PLACED ( 44500 1350 ) FS ;
    - cts_buf26 BUFx24_ASAP7_75t_R + PLACED ( 46200 1350 ) FS ;
    - cts_buf27 BUFx24_ASAP7_75t_R + PLACED ( 47900 1350 ) FS ;
    - cts_buf28 BUFx24_ASAP7_75t_R + PLACED ( 49600 1350 ) FS ;
    - cts_buf29 BUFx24_ASAP7_75t_R + PLACED ( 51300 1350 ) FS ;
    - cts_buf30 BUFx24_ASAP7_75t_R + PLACED ( 2000 1620 ) N ;
    - cts_buf31 BUFx24_ASAP7_75t_R + PLACED ( 3700 1620 ) N ;
    - cts_buf32 BUFx24_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - cts_buf33 BUFx24_ASAP7_75t_R + PLACED ( 7100 1620 ) N ;
    - cts_buf34 BUFx24_ASAP7_75t_R + PLACED ( 8800 1620 ) N ;
    - cts_buf35 BUFx24_ASAP7_75t_R + PLACED ( 10500 1620 ) N ;
    - cts_buf36 BUFx24_ASAP7_75t_R + PLACED ( 12200 1620 ) N ;
    - cts_buf37 BUFx24_ASAP7_75t_R + PLACED ( 13900 1620 ) N ;
    - cts_buf38 BUFx24_ASAP7_75t_R + PLACED ( 15600 1620 ) N ;
    - cts_buf39 BUFx24_ASAP7_75t_R + PLACED ( 17300 1620 ) N ;
    - cts_buf40 BUFx24_ASAP7_75t_R + PLACED ( 19000 1620 ) N ;
    - cts_buf41 BUFx24_ASAP7_75t_R + PLACED ( 20700 1620 ) N ;
    - cts_buf42 BUFx24_ASAP7_75t_R + PLACED ( 22400 1620 ) N ;
    - cts_buf43 BUFx24_ASAP7_75t_R + PLACED ( 24100 1620 ) N ;
    - cts_buf44 BUFx24_ASAP7_75t_R + PLACED ( 25800 1620 ) N ;
    - cts_buf45 BUFx24_ASAP7_75t_R + PLACED ( 27500 1620 ) N ;
    - cts_buf46 BUFx24_ASAP7_75t_R + PLACED ( 29200 1620 ) N ;
    - cts_buf47 BUFx24_ASAP7_75t_R + PLACED ( 30900 1620 ) N ;
    - cts_buf48 BUFx24_ASAP7_75t_R + PLACED ( 32600 1620 ) N ;
    - cts_buf49 BUFx24_ASAP7_75t_R + PLACED ( 34300 1620 ) N ;
    - cts_buf50 BUFx24_ASAP7_75t_R + PLACED ( 36000 1620 ) N ;
    - cts_buf51 BUFx24_ASAP7_75t_R + PLACED ( 37700 1620 ) N ;
    - cts_buf52 BUFx24_ASAP7_75t_R + PLACED ( 39400 1620 ) N ;
    - cts_buf53 BUFx24_ASAP7_75t_R + PLACED ( 41100 1620 ) N ;
    - cts_buf54 BUFx24_ASAP7_75t_R + PLACED ( 42800 1620 ) N ;
    - cts_buf55 BUFx24_ASAP7_75t_R + PLACED ( 44500 1620 ) N ;
    - cts_buf56 BUFx24_ASAP7_75t_R + PLACED ( 46200 1620 ) N ;
    - cts_buf57 BUFx24_ASAP7_75t_R + PLACED ( 47900 1620 ) N ;
    - cts_buf58 BUFx24_ASAP7_75t_R + PLACED ( 49600 1620 ) N ;
    - cts_buf59 BUFx24_ASAP7_75t_R + PLACED ( 51300 1620 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 2000 1890 ) FS ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 2108 1890 ) FS ;
    - fill2 FILLER_ASAP7_75t_R + PLACED ( 2216 1890 ) FS ;
    - fill3 FILLER_ASAP7_75t_R + PLACED ( 2324 1890 ) FS ;
    - fill4 FILLER_ASAP7_75t_R + PLACED ( 2432 1890 ) FS ;
    - fill5 FILLER_ASAP7_75t_R + PLACED ( 2540 1890 ) FS ;
    - fill6 FILLER_ASAP7_75t_R + PLACED ( 2648 1890 ) FS ;
    - fill7 FILLER_ASAP7_75t_R + PLACED ( 2756 1890 ) FS ;
    - fill8 FILLER_ASAP7_75t_R + PLACED ( 2864 1890 ) FS ;
    - fill9 FILLER_ASAP7_75t_R + PLACED ( 2972 1890 ) FS ;
    - fill10 FILLER_ASAP7_75t_R + PLACED ( 3080 1890 ) FS ;
    - fill11 FILLER_ASAP7_75t_R + PLACED ( 3188 1890 ) FS ;
    - fill12 FILLER_ASAP7_75t_R + PLACED ( 3296 1890 ) FS ;
    - fill13 FILLER_ASAP7_75t_R + PLACED ( 3404 1890 ) FS ;
    - fill14 FILLER_ASAP7_75t_R + PLACED ( 3512 1890 ) FS ;
    - fill15 FILLER_ASAP7_75t_R + PLACED ( 3620 1890 ) FS ;
    - fill16 FILLER_ASAP7_75t_R + PLACED ( 3728 1890 ) FS ;
    - fill17 FILLER_ASAP7_75t_R + PLACED ( 3836 1890 ) FS ;
    - fill18 FILLER_ASAP7_75t_R + PLACED ( 3944 1890 ) FS ;
    - fill19 FILLER_ASAP7_75t_R + PLACED ( 4052 1890 ) FS ;
    - fill20 FILLER_ASAP7_75t_R + PLACED ( 4160 1890 ) FS ;
    - fill21 FILLER_ASAP7_75t_R + PLACED ( 4268 1890 ) FS ;
    - fill22 FILLER_ASAP7_75t_R + PLACED ( 4376 1890 ) FS ;
    - fill23 FILLER_ASAP7_75t_R + PLACED ( 4484 1890 ) FS ;
    - fill24 FILLER_ASAP7_75t_R + PLACED ( 4592 1890 ) FS ;
    - fill25 FILLER_ASAP7_75t_R + PLACED ( 4700 1890 ) FS ;
    - fill26 FILLER_ASAP7_75t_R + PLACED ( 4808 1890 ) FS ;
    - fill27 FILLER_ASAP7_75t_R + PLACED ( 4916 1890 ) FS ;
    - fill28 FILLER_ASAP7_75t_R + PLACED ( 5024 1890 ) FS ;
    - fill29 FILLER_ASAP7_75t_R + PLACED ( 5132 1890 ) FS ;
    - fill30 FILLER_ASAP7_75t_R + PLACED ( 5240 1890 ) FS ;
    - fill31 FILLER_ASAP7_75t_R + PLACED ( 5348 1890 ) FS ;
    - fill32 FILLER_ASAP7_75t_R + PLACED ( 5456 1890 ) FS ;
    - fill33 FILLER_ASAP7_75t_R + PLACED ( 5564 1890 ) FS ;
    - fill34 FILLER_ASAP7_75t_R + PLACED ( 5672 1890 ) FS ;
    - fill35 FILLER_ASAP7_75t_R + PLACED ( 5780 1890 ) FS ;
    - fill36 FILLER_ASAP7_75t_R + PLACED ( 5888 1890 ) FS ;
    - fill37 FILLER_ASAP7_75t_R + PLACED ( 5996 1890 ) FS ;
    - fill38 FILLER_ASAP7_75t_R + PLACED ( 6104 1890 ) FS ;
    - fill39 FILLER_ASAP7_75t_R + PLACED ( 6212 1890 ) FS ;
    - fill40 FILLER_ASAP7_75t_R + PLACED ( 6320 1890 ) FS ;
    - fill41 FILLER_ASAP7_75t_R + PLACED ( 6428 1890 ) FS ;
    - fill42 FILLER_ASAP7_75t_R + PLACED ( 6536 1890 ) FS ;
    - fill43 FILLER_ASAP7_75t_R + PLACED ( 6644 1890 ) FS ;
    - fill44 FILLER_ASAP7_75t_R + PLACED ( 6752 1890 ) FS ;
    - fill45 FILLER_ASAP7_75t_R + PLACED ( 6860 1890 ) FS ;
    - fill46 FILLER_ASAP7_75t_R + PLACED ( 6968 1890 ) FS ;
    - fill47 FILLER_ASAP7_75t_R + PLACED ( 7076 1890 ) FS ;
    - fill48 FILLER_ASAP7_75t_R + PLACED ( 7184 1890 ) FS ;
    - fill49 FILLER_ASAP7_75t_R + PLACED ( 7292 1890 ) FS ;
    - fill50 FILLER_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - fill51 FILLER_ASAP7_75t_R + PLACED ( 2108 2160 ) N ;
    - fill52 FILLER_ASAP7_75t_R + PLACED ( 2216 2160 ) N ;
    - fill53 FILLER_ASAP7_75t_R + PLACED ( 2324 2160 ) N ;
    - fill54 FILLER_ASAP7_75t_R + PLACED ( 2432 2160 ) N ;
    - fill55 FILLER_ASAP7_75t_R + PLACED ( 2540 2160 ) N ;
    - fill56 FILLER_ASAP7_75t_R + PLACED ( 2648 2160 ) N ;
    - fill57 FILLER_ASAP7_75t_R + PLACED ( 2756 2160 ) N ;
    - fill58 FILLER_ASAP7_75t_R + PLACED ( 2864 2160 ) N ;
    - fill59 FILLER_ASAP7_75t_R + PLACED ( 2972 2160 ) N ;
    - fill60 FILLER_ASAP7_75t_R + PLACED ( 3080 2160 ) N ;
    - fill61 FILLER_ASAP7_75t_R + PLACED ( 3188 2160 ) N ;
    - fill62 FILLER_ASAP7_75t_R + PLACED ( 3296 2160 ) N ;
    - fill63 FILLER_ASAP7_75t_R + PLACED ( 3404 2160 ) N ;
    - fill64 FILLER_ASAP7_75t_R + PLACED ( 3512 2160 ) N ;
    - fill65 FILLER_ASAP7_75t_R + PLACED ( 3620 2160 ) N ;
    - fill66 FILLER_ASAP7_75t_R + PLACED ( 3728 2160 ) N ;
    - fill67 FILLER_ASAP7_75t_R + PLACED ( 3836 2160 ) N ;
    - fill68 FILLER_ASAP7_75t_R + PLACED ( 3944 2160 ) N ;
    - fill69 FILLER_ASAP7_75t_R + PLACED ( 4052 2160 ) N ;
    - fill70 FILLER_ASAP7_75t_R + PLACED ( 4160 2160 ) N ;
    - fill71 FILLER_ASAP7_75t_R + PLACED ( 4268 2160 ) N ;
    - fill72 FILLER_ASAP7_75t_R + PLACED ( 4376 2160 ) N ;
    - fill73 FILLER_ASAP7_75t_R + PLACED ( 4484 2160 ) N ;
    - fill74 FILLER_ASAP7_75t_R + PLACED ( 4592 2160 ) N ;
    - fill75 FILLER_ASAP7_75t_R + PLACED ( 4700 2160 ) N ;
    - fill76 FILLER_ASAP7_75t_R + PLACED ( 4808 2160 ) N ;
    - fill77 FILLER_ASAP7_75t_R + PLACED ( 4916 2160 ) N ;
    - fill78 FILLER_ASAP7_75t_R + PLACED ( 5024 2160 ) N ;
    - fill79 FILLER_ASAP7_75t_R + PLACED ( 5132 2160 ) N ;
    - fill80 FILLER_ASAP7_75t_R + PLACED ( 5240 2160 ) N ;
    - fill81 FILLER_ASAP7_75t_R + PLACED ( 5348 2160 ) N ;
    - fill82 FILLER_ASAP7_75t_R + PLACED ( 5456 2160 ) N ;
    - fill83 FILLER_ASAP7_75t_R + PLACED ( 5564 2160 ) N ;
    - fill84 FILLER_ASAP7_75t_R + PLACED ( 5672 2160 ) N ;
    - fill85 FILLER_ASAP7_75t_R + PLACED ( 5780 2160 ) N ;
    - fill86 FILLER_ASAP7_75t_R + PLACED ( 5888 2160 ) N ;
    - fill87 FILLER_ASAP7_75t_R + PLACED ( 5996 2160 ) N ;
    - fill88 FILLER_ASAP7_75t_R + PLACED ( 6104 2160 ) N ;
    - fill89 FILLER_ASAP7_75t_R + PLACED ( 6212 2160 ) N ;
    - fill90 FILLER_ASAP7_75t_R + PLACED ( 6320 2160 ) N ;
    - fill91 FILLER_ASAP7_75t_R + PLACED ( 6428 2160 ) N ;
    - fill92 FILLER_ASAP7_75t_R + PLACED ( 6536 2160 ) N ;
    - fill93 FILLER_ASAP7_75t_R + PLACED ( 6644 2160 ) N ;
    - fill94 FILLER_ASAP7_75t_R + PLACED ( 6752 2160 ) N ;
    - fill95 FILLER_ASAP7_75t_R + PLACED ( 6860 2160 ) N ;
    - fill96 FILLER_ASAP7_75t_R + PLACED ( 6968 2160 ) N ;
    - fill97 FILLER_ASAP7_75t_R + PLACED ( 7076 2160 ) N ;
    - fill98 FILLER_ASAP7_75t_R + PLACED ( 7184 2160 ) N ;
    - fill99 FILLER_ASAP7_75t_R + PLACED ( 7292 2160 ) N ;
    - decap0 DECAPx10_ASAP7_75t_R + PLACED ( 2000 2430 ) FS ;
    - decap1 DECAPx10_ASAP7_75t_R + PLACED ( 3200 2430 ) FS ;
    - decap2 DECAPx10_ASAP7_75t_R + PLACED ( 4400 2430 ) FS ;
    - decap3 DECAPx10_ASAP7_75t_R + PLACED ( 5600 2430 ) FS ;
    - decap4 DECAPx10_ASAP7_75t_R + PLACED ( 6800 2430 ) FS ;
    - decap5 DECAPx10_ASAP7_75t_R + PLACED ( 8000 2430 ) FS ;
    - decap6 DECAPx10_ASAP7_75t_R + PLACED ( 9200 2430 ) FS ;
    - decap7 DECAPx10_ASAP7_75t_R + PLACED ( 10400 2430 ) FS ;
    - decap8 DECAPx10_ASAP7_75t_R + PLACED ( 11600 2430 ) FS ;
    - decap9 DECAPx10_ASAP7_75t_R + PLACED ( 12800 2430 ) FS ;
    - decap10 DECAPx10_ASAP7_75t_R + PLACED ( 14000 2430 ) FS ;
    - decap11 DECAPx10_ASAP7_75t_R + PLACED ( 15200 2430 ) FS ;
    - decap12 DECAPx10_ASAP7_75t_R + PLACED ( 16400 2430 ) FS ;
    - decap13 DECAPx10_ASAP7_75t_R + PLACED ( 17600 2430 ) FS ;
    - decap14 DECAPx10_ASAP7_75t_R + PLACED ( 18800 2430 ) FS ;
    - decap15 DECAPx10_ASAP7_75t_R + PLACED ( 20000 2430 ) FS ;
    - decap16 DECAPx10_ASAP7_75t_R + PLACED ( 21200 2430 ) FS ;
    - decap17 DECAPx10_ASAP7_75t_R + PLACED ( 22400 2430 ) FS ;
    - decap18 DECAPx10_ASAP7_75t_R + PLACED ( 23600 2430 ) FS ;
    - decap19 DECAPx10_ASAP7_75t_R + PLACED ( 24800 2430 ) FS ;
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
