VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 0 8100 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 8370 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 8640 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 8910 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 9180 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 9450 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 9720 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 9990 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 10260 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 10530 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 10800 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 11070 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 11340 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 11610 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 11880 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 12150 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 12420 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 12690 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 12960 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 13230 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 13500 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 13770 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 14040 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 14310 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 14580 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 2700 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 28000 2700 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 2970 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 28000 2970 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 3240 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 28000 3240 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 3510 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 28000 3510 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 3780 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 28000 3780 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 4050 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 28000 4050 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 4320 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 28000 4320 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 4590 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 28000 4590 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 4860 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 28000 4860 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 5130 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 28000 5130 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 5400 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 28000 5400 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 5670 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 28000 5670 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 5940 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 28000 5940 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 6210 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 28000 6210 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 6480 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 28000 6480 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 6750 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 28000 6750 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 7020 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 28000 7020 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 7290 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 28000 7290 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 7560 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 28000 7560 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 7830 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 28000 7830 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 14850 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 28000 14850 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 15120 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 28000 15120 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 15390 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 28000 15390 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 15660 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 28000 15660 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 15930 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 28000 15930 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 16200 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 28000 16200 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 16470 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 28000 16470 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 16740 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 28000 16740 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 17010 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 28000 17010 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 17280 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 28000 17280 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 17550 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 28000 17550 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 17820 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 28000 17820 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 18090 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 28000 18090 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 18360 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 28000 18360 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 18630 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 28000 18630 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 18900 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 28000 18900 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 19170 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 28000 19170 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 19440 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 28000 19440 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 19710 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 28000 19710 FS DO 222 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 19980 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 28000 19980 N DO 222 BY 1 STEP 54 0 ;
COMPONENTS 101 ;
    - u_slice0 grid_case + FIXED ( 15000 16000 ) N ;
    - cell0 DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 10800 ) N ;
    - cell1 INVx1_ASAP7_75t_R + PLACED ( 13250 10800 ) N ;
    - cell2 INVx1_ASAP7_75t_R + PLACED ( 13500 10800 ) N ;
    - cell3 INVx1_ASAP7_75t_R + PLACED ( 13750 10800 ) N ;
    - cell4 DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 10800 ) N ;
    - cell5 INVx1_ASAP7_75t_R + PLACED ( 14250 10800 ) N ;
    - cell6 INVx1_ASAP7_75t_R + PLACED ( 14500 10800 ) N ;
    - cell7 INVx1_ASAP7_75t_R + PLACED ( 14750 10800 ) N ;
    - cell8 DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 10800 ) N ;
    - cell9 INVx1_ASAP7_75t_R + PLACED ( 15250 10800 ) N ;
    - cell10 INVx1_ASAP7_75t_R + PLACED ( 15500 10800 ) N ;
    - cell11 INVx1_ASAP7_75t_R + PLACED ( 15750 10800 ) N ;
    - cell12 DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 10800 ) N ;
    - cell13 INVx1_ASAP7_75t_R + PLACED ( 16250 10800 ) N ;
    - cell14 INVx1_ASAP7_75t_R + PLACED ( 16500 10800 ) N ;
    - cell15 INVx1_ASAP7_75t_R + PLACED ( 16750 10800 ) N ;
    - cell16 DFFHQNx1_ASAP7_75t_R + PLACED ( 17000 10800 ) N ;
    - cell17 INVx1_ASAP7_75t_R + PLACED ( 17250 10800 ) N ;
    - cell18 INVx1_ASAP7_75t_R + PLACED ( 17500 10800 ) N ;
    - cell19 INVx1_ASAP7_75t_R + PLACED ( 17750 10800 ) N ;
    - cell20 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10800 ) N ;
    - cell21 INVx1_ASAP7_75t_R + PLACED ( 18250 10800 ) N ;
    - cell22 INVx1_ASAP7_75t_R + PLACED ( 18500 10800 ) N ;
    - cell23 INVx1_ASAP7_75t_R + PLACED ( 18750 10800 ) N ;
    - cell24 DFFHQNx1_ASAP7_75t_R + PLACED ( 19000 10800 ) N ;
    - cell25 INVx1_ASAP7_75t_R + PLACED ( 19250 10800 ) N ;
    - cell26 INVx1_ASAP7_75t_R + PLACED ( 19500 10800 ) N ;
    - cell27 INVx1_ASAP7_75t_R + PLACED ( 19750 10800 ) N ;
    - cell28 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - cell29 INVx1_ASAP7_75t_R + PLACED ( 20250 10800 ) N ;
    - cell30 INVx1_ASAP7_75t_R + PLACED ( 20500 10800 ) N ;
    - cell31 INVx1_ASAP7_75t_R + PLACED ( 20750 10800 ) N ;
    - cell32 DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 10800 ) N ;
    - cell33 INVx1_ASAP7_75t_R + PLACED ( 21250 10800 ) N ;
    - cell34 INVx1_ASAP7_75t_R + PLACED ( 21500 10800 ) N ;
    - cell35 INVx1_ASAP7_75t_R + PLACED ( 21750 10800 ) N ;
    - cell36 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 10800 ) N ;
    - cell37 INVx1_ASAP7_75t_R + PLACED ( 22250 10800 ) N ;
    - cell38 INVx1_ASAP7_75t_R + PLACED ( 22500 10800 ) N ;
    - cell39 INVx1_ASAP7_75t_R + PLACED ( 22750 10800 ) N ;
    - cell40 DFFHQNx1_ASAP7_75t_R + PLACED ( 23000 10800 ) N ;
    - cell41 INVx1_ASAP7_75t_R + PLACED ( 23250 10800 ) N ;
    - cell42 INVx1_ASAP7_75t_R + PLACED ( 23500 10800 ) N ;
    - cell43 INVx1_ASAP7_75t_R + PLACED ( 23750 10800 ) N ;
    - cell44 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 10800 ) N ;
    - cell45 INVx1_ASAP7_75t_R + PLACED ( 24250 10800 ) N ;
    - cell46 INVx1_ASAP7_75t_R + PLACED ( 24500 10800 ) N ;
    - cell47 INVx1_ASAP7_75t_R + PLACED ( 24750 10800 ) N ;
    - cell48 DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 10800 ) N ;
    - cell49 INVx1_ASAP7_75t_R + PLACED ( 25250 10800 ) N ;
    - cell50 INVx1_ASAP7_75t_R + PLACED ( 25500 10800 ) N ;
    - cell51 INVx1_ASAP7_75t_R + PLACED ( 25750 10800 ) N ;
    - cell52 DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 10800 ) N ;
    - cell53 INVx1_ASAP7_75t_R + PLACED ( 26250 10800 ) N ;
    - cell54 INVx1_ASAP7_75t_R + PLACED ( 26500 10800 ) N ;
    - cell55 INVx1_ASAP7_75t_R + PLACED ( 26750 10800 ) N ;
    - cell56 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 10800 ) N ;
    - cell57 INVx1_ASAP7_75t_R + PLACED ( 27250 10800 ) N ;
    - cell58 INVx1_ASAP7_75t_R + PLACED ( 27500 10800 ) N ;
    - cell59 INVx1_ASAP7_75t_R + PLACED ( 27750 10800 ) N ;
    - cell60 DFFHQNx1_ASAP7_75t_R + PLACED ( 28000 10800 ) N ;
    - cell61 INVx1_ASAP7_75t_R + PLACED ( 28250 10800 ) N ;
    - cell62 INVx1_ASAP7_75t_R + PLACED ( 28500 10800 ) N ;
    - cell63 INVx1_ASAP7_75t_R + PLACED ( 28750 10800 ) N ;
    - cell64 DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 10800 ) N ;
    - cell65 INVx1_ASAP7_75t_R + PLACED ( 29250 10800 ) N ;
    - cell66 INVx1_ASAP7_75t_R + PLACED ( 29500 10800 ) N ;
    - cell67 INVx1_ASAP7_75t_R + PLACED ( 29750 10800 ) N ;
    - cell68 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 10800 ) N ;
    - cell69 INVx1_ASAP7_75t_R + PLACED ( 30250 10800 ) N ;
    - cell70 INVx1_ASAP7_75t_R + PLACED ( 30500 10800 ) N ;
    - cell71 INVx1_ASAP7_75t_R + PLACED ( 30750 10800 ) N ;
    - cell72 DFFHQNx1_ASAP7_75t_R + PLACED ( 31000 10800 ) N ;
    - cell73 INVx1_ASAP7_75t_R + PLACED ( 31250 10800 ) N ;
    - cell74 INVx1_ASAP7_75t_R + PLACED ( 31500 10800 ) N ;
    - cell75 INVx1_ASAP7_75t_R + PLACED ( 31750 10800 ) N ;
    - cell76 DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 10800 ) N ;
    - cell77 INVx1_ASAP7_75t_R + PLACED ( 32250 10800 ) N ;
    - cell78 INVx1_ASAP7_75t_R + PLACED ( 32500 10800 ) N ;
    - cell79 INVx1_ASAP7_75t_R + PLACED ( 32750 10800 ) N ;
    - cell80 DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 17550 ) N ;
    - cell81 INVx1_ASAP7_75t_R + PLACED ( 29500 17550 ) N ;
    - cell82 INVx1_ASAP7_75t_R + PLACED ( 30000 17550 ) N ;
    - cell83 INVx1_ASAP7_75t_R + PLACED ( 30500 17550 ) N ;
    - cell84 DFFHQNx1_ASAP7_75t_R + PLACED ( 31000 17550 ) N ;
    - cell85 INVx1_ASAP7_75t_R + PLACED ( 31500 17550 ) N ;
    - cell86 INVx1_ASAP7_75t_R + PLACED ( 32000 17550 ) N ;
    - cell87 INVx1_ASAP7_75t_R + PLACED ( 32500 17550 ) N ;
    - cell88 DFFHQNx1_ASAP7_75t_R + PLACED ( 33000 17550 ) N ;
    - cell89 INVx1_ASAP7_75t_R + PLACED ( 33500 17550 ) N ;
    - cell90 INVx1_ASAP7_75t_R + PLACED ( 34000 17550 ) N ;
    - cell91 INVx1_ASAP7_75t_R + PLACED ( 34500 17550 ) N ;
    - cell92 DFFHQNx1_ASAP7_75t_R + PLACED ( 35000 17550 ) N ;
    - cell93 INVx1_ASAP7_75t_R + PLACED ( 35500 17550 ) N ;
    - cell94 INVx1_ASAP7_75t_R + PLACED ( 36000 17550 ) N ;
    - cell95 INVx1_ASAP7_75t_R + PLACED ( 36500 17550 ) N ;
    - cell96 DFFHQNx1_ASAP7_75t_R + PLACED ( 37000 17550 ) N ;
    - cell97 INVx1_ASAP7_75t_R + PLACED ( 37500 17550 ) N ;
    - cell98 INVx1_ASAP7_75t_R + PLACED ( 38000 17550 ) N ;
    - cell99 INVx1_ASAP7_75t_R + PLACED ( 38500 17550 ) N ;
END COMPONENTS
END DESIGN
