VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
# written by tests/cases/spares_cases.py: f3 moved four sites
DESIGN dsk_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 1630 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 1630 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 1630 BY 1 STEP 54 0 ;
COMPONENTS 291 ;
    - TAP_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - TAP_0_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 1080 ) N ;
    - TAP_1_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - TAP_1_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 1350 ) FS ;
    - TAP_2_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1620 ) N ;
    - TAP_2_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 1620 ) N ;
    - TAP_3_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1890 ) FS ;
    - TAP_3_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 1890 ) FS ;
    - TAP_4_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 2160 ) N ;
    - TAP_4_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 2160 ) N ;
    - TAP_5_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 2430 ) FS ;
    - TAP_5_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 2430 ) FS ;
    - TAP_6_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 2700 ) N ;
    - TAP_6_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 2700 ) N ;
    - TAP_7_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 2970 ) FS ;
    - TAP_7_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 2970 ) FS ;
    - TAP_8_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 3240 ) N ;
    - TAP_8_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 3240 ) N ;
    - TAP_9_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 3510 ) FS ;
    - TAP_9_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 3510 ) FS ;
    - TAP_10_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 3780 ) N ;
    - TAP_10_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 3780 ) N ;
    - TAP_11_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 4050 ) FS ;
    - TAP_11_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 4050 ) FS ;
    - TAP_12_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 4320 ) N ;
    - TAP_12_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 4320 ) N ;
    - TAP_13_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 4590 ) FS ;
    - TAP_13_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 4590 ) FS ;
    - TAP_14_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 4860 ) N ;
    - TAP_14_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 4860 ) N ;
    - TAP_15_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 5130 ) FS ;
    - TAP_15_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 5130 ) FS ;
    - TAP_16_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 5400 ) N ;
    - TAP_16_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 5400 ) N ;
    - TAP_17_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 5670 ) FS ;
    - TAP_17_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 5670 ) FS ;
    - TAP_18_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 5940 ) N ;
    - TAP_18_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 5940 ) N ;
    - TAP_19_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 6210 ) FS ;
    - TAP_19_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 6210 ) FS ;
    - TAP_20_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 6480 ) N ;
    - TAP_20_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 6480 ) N ;
    - TAP_21_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 6750 ) FS ;
    - TAP_21_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 6750 ) FS ;
    - TAP_22_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 7020 ) N ;
    - TAP_22_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 7020 ) N ;
    - TAP_23_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 7290 ) FS ;
    - TAP_23_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 7290 ) FS ;
    - TAP_24_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 7560 ) N ;
    - TAP_24_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 7560 ) N ;
    - TAP_25_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 7830 ) FS ;
    - TAP_25_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 7830 ) FS ;
    - TAP_26_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 8100 ) N ;
    - TAP_26_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 8100 ) N ;
    - TAP_27_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 8370 ) FS ;
    - TAP_27_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 8370 ) FS ;
    - TAP_28_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 8640 ) N ;
    - TAP_28_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 8640 ) N ;
    - TAP_29_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 8910 ) FS ;
    - TAP_29_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 8910 ) FS ;
    - TAP_30_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 9180 ) N ;
    - TAP_30_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 9180 ) N ;
    - TAP_31_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 9450 ) FS ;
    - TAP_31_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 9450 ) FS ;
    - TAP_32_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 9720 ) N ;
    - TAP_32_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 9720 ) N ;
    - TAP_33_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 9990 ) FS ;
    - TAP_33_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 9990 ) FS ;
    - TAP_34_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 10260 ) N ;
    - TAP_34_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 10260 ) N ;
    - TAP_35_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 10530 ) FS ;
    - TAP_35_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 10530 ) FS ;
    - TAP_36_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 10800 ) N ;
    - TAP_36_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 10800 ) N ;
    - TAP_37_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 11070 ) FS ;
    - TAP_37_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 11070 ) FS ;
    - TAP_38_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 11340 ) N ;
    - TAP_38_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 11340 ) N ;
    - TAP_39_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 11610 ) FS ;
    - TAP_39_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 11610 ) FS ;
    - TAP_40_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 11880 ) N ;
    - TAP_40_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 11880 ) N ;
    - TAP_41_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 12150 ) FS ;
    - TAP_41_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 12150 ) FS ;
    - TAP_42_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 12420 ) N ;
    - TAP_42_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 12420 ) N ;
    - TAP_43_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 12690 ) FS ;
    - TAP_43_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 12690 ) FS ;
    - TAP_44_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 12960 ) N ;
    - TAP_44_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 12960 ) N ;
    - TAP_45_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 13230 ) FS ;
    - TAP_45_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 13230 ) FS ;
    - TAP_46_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 13500 ) N ;
    - TAP_46_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 13500 ) N ;
    - TAP_47_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 13770 ) FS ;
    - TAP_47_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 13770 ) FS ;
    - TAP_48_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 14040 ) N ;
    - TAP_48_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 14040 ) N ;
    - TAP_49_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 14310 ) FS ;
    - TAP_49_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 14310 ) FS ;
    - TAP_50_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 14580 ) N ;
    - TAP_50_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 14580 ) N ;
    - TAP_51_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 14850 ) FS ;
    - TAP_51_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 14850 ) FS ;
    - TAP_52_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 15120 ) N ;
    - TAP_52_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 15120 ) N ;
    - TAP_53_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 15390 ) FS ;
    - TAP_53_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 15390 ) FS ;
    - TAP_54_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 15660 ) N ;
    - TAP_54_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 15660 ) N ;
    - TAP_55_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 15930 ) FS ;
    - TAP_55_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 15930 ) FS ;
    - TAP_56_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 16200 ) N ;
    - TAP_56_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 16200 ) N ;
    - TAP_57_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 16470 ) FS ;
    - TAP_57_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 16470 ) FS ;
    - TAP_58_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 16740 ) N ;
    - TAP_58_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 16740 ) N ;
    - TAP_59_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 17010 ) FS ;
    - TAP_59_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 17010 ) FS ;
    - TAP_60_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 17280 ) N ;
    - TAP_60_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 17280 ) N ;
    - TAP_61_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 17550 ) FS ;
    - TAP_61_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 17550 ) FS ;
    - TAP_62_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 17820 ) N ;
    - TAP_62_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 17820 ) N ;
    - TAP_63_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 18090 ) FS ;
    - TAP_63_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 18090 ) FS ;
    - TAP_64_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 18360 ) N ;
    - TAP_64_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 18360 ) N ;
    - TAP_65_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 18630 ) FS ;
    - TAP_65_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 18630 ) FS ;
    - TAP_66_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 18900 ) N ;
    - TAP_66_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 18900 ) N ;
    - TAP_67_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 19170 ) FS ;
    - TAP_67_60 TAPCELL_ASAP7_75t_L + FIXED ( 59994 19170 ) FS ;
    - input0 BUFx2_ASAP7_75t_L + PLACED ( 9018 3780 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 9018 7020 ) N ;
    - input2 BUFx2_ASAP7_75t_L + PLACED ( 9018 10260 ) N ;
    - input3 BUFx2_ASAP7_75t_L + PLACED ( 9018 13500 ) N ;
    - input_se BUFx2_ASAP7_75t_L + PLACED ( 9018 17820 ) N ;
    - input_si BUFx2_ASAP7_75t_L + PLACED ( 9018 2160 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 30024 11880 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 32022 6480 ) N ;
    - g0 NAND2xp5_ASAP7_75t_L + PLACED ( 9990 2700 ) N ;
    - g1 XOR2xp5_ASAP7_75t_L + PLACED ( 10800 4590 ) FS ;
    - g2 INVx1_ASAP7_75t_L + PLACED ( 11610 6480 ) N ;
    - g3 NAND2xp5_ASAP7_75t_L + PLACED ( 12420 8370 ) FS ;
    - g4 XOR2xp5_ASAP7_75t_L + PLACED ( 13176 10260 ) N ;
    - g5 INVx1_ASAP7_75t_L + PLACED ( 13986 12150 ) FS ;
    - g6 NAND2xp5_ASAP7_75t_L + PLACED ( 14796 14040 ) N ;
    - g7 XOR2xp5_ASAP7_75t_L + PLACED ( 15606 15930 ) FS ;
    - g8 INVx1_ASAP7_75t_L + PLACED ( 16416 2700 ) N ;
    - g9 NAND2xp5_ASAP7_75t_L + PLACED ( 17226 4590 ) FS ;
    - g10 XOR2xp5_ASAP7_75t_L + PLACED ( 17982 6480 ) N ;
    - g11 INVx1_ASAP7_75t_L + PLACED ( 18792 8370 ) FS ;
    - g12 NAND2xp5_ASAP7_75t_L + PLACED ( 19602 10260 ) N ;
    - g13 XOR2xp5_ASAP7_75t_L + PLACED ( 20412 12150 ) FS ;
    - g14 INVx1_ASAP7_75t_L + PLACED ( 21222 14040 ) N ;
    - g15 NAND2xp5_ASAP7_75t_L + PLACED ( 21978 15930 ) FS ;
    - g16 XOR2xp5_ASAP7_75t_L + PLACED ( 22788 2700 ) N ;
    - g17 INVx1_ASAP7_75t_L + PLACED ( 23598 4590 ) FS ;
    - g18 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 6480 ) N ;
    - g19 XOR2xp5_ASAP7_75t_L + PLACED ( 25218 8370 ) FS ;
    - g20 INVx1_ASAP7_75t_L + PLACED ( 25974 10260 ) N ;
    - g21 NAND2xp5_ASAP7_75t_L + PLACED ( 26784 12150 ) FS ;
    - g22 XOR2xp5_ASAP7_75t_L + PLACED ( 27594 14040 ) N ;
    - g23 INVx1_ASAP7_75t_L + PLACED ( 28404 15930 ) FS ;
    - g24 NAND2xp5_ASAP7_75t_L + PLACED ( 29214 2700 ) N ;
    - g25 XOR2xp5_ASAP7_75t_L + PLACED ( 30024 4590 ) FS ;
    - g26 INVx1_ASAP7_75t_L + PLACED ( 30780 6480 ) N ;
    - g27 NAND2xp5_ASAP7_75t_L + PLACED ( 31590 8370 ) FS ;
    - g28 XOR2xp5_ASAP7_75t_L + PLACED ( 32400 10260 ) N ;
    - g29 INVx1_ASAP7_75t_L + PLACED ( 33210 12150 ) FS ;
    - g30 NAND2xp5_ASAP7_75t_L + PLACED ( 34020 14040 ) N ;
    - g31 XOR2xp5_ASAP7_75t_L + PLACED ( 34776 15930 ) FS ;
    - g32 INVx1_ASAP7_75t_L + PLACED ( 35586 2700 ) N ;
    - g33 NAND2xp5_ASAP7_75t_L + PLACED ( 36396 4590 ) FS ;
    - g34 XOR2xp5_ASAP7_75t_L + PLACED ( 37206 6480 ) N ;
    - g35 INVx1_ASAP7_75t_L + PLACED ( 38016 8370 ) FS ;
    - g36 NAND2xp5_ASAP7_75t_L + PLACED ( 38826 10260 ) N ;
    - g37 XOR2xp5_ASAP7_75t_L + PLACED ( 39582 12150 ) FS ;
    - g38 INVx1_ASAP7_75t_L + PLACED ( 40392 14040 ) N ;
    - g39 NAND2xp5_ASAP7_75t_L + PLACED ( 41202 15930 ) FS ;
    - g40 XOR2xp5_ASAP7_75t_L + PLACED ( 42012 2700 ) N ;
    - g41 INVx1_ASAP7_75t_L + PLACED ( 42822 4590 ) FS ;
    - g42 NAND2xp5_ASAP7_75t_L + PLACED ( 43578 6480 ) N ;
    - g43 XOR2xp5_ASAP7_75t_L + PLACED ( 44388 8370 ) FS ;
    - g44 INVx1_ASAP7_75t_L + PLACED ( 45198 10260 ) N ;
    - g45 NAND2xp5_ASAP7_75t_L + PLACED ( 46008 12150 ) FS ;
    - g46 XOR2xp5_ASAP7_75t_L + PLACED ( 46818 14040 ) N ;
    - g47 INVx1_ASAP7_75t_L + PLACED ( 47574 15930 ) FS ;
    - tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 21006 9180 ) N ;
    - g48 NAND2xp5_ASAP7_75t_L + PLACED ( 21978 9180 ) N ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 13986 4860 ) N ;
    - hold0 HB1xp67_ASAP7_75t_L + PLACED ( 11988 4860 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 18522 6210 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 16524 6210 ) FS ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 23004 7560 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 27702 8910 ) FS ;
    - f4 SDFHx1_ASAP7_75t_L + PLACED ( 32886 10260 ) N ;
    - f5 SDFHx1_ASAP7_75t_L + PLACED ( 36504 11610 ) FS ;
    - f6 SDFHx1_ASAP7_75t_L + PLACED ( 40986 12960 ) N ;
    - f7 SDFHx1_ASAP7_75t_L + PLACED ( 45522 14310 ) FS ;
    - output0 BUFx2_ASAP7_75t_L + PLACED ( 50004 8640 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 50004 10260 ) N ;
    - output_so BUFx2_ASAP7_75t_L + PLACED ( 50004 2160 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_L + PLACED ( 5022 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + PLACED ( 5076 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_L + PLACED ( 5130 1080 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_L + PLACED ( 5184 1080 ) N ;
    - FILLER_0_4 FILLERxp5_ASAP7_75t_L + PLACED ( 5238 1080 ) N ;
    - FILLER_0_5 FILLERxp5_ASAP7_75t_L + PLACED ( 5292 1080 ) N ;
    - FILLER_0_6 FILLERxp5_ASAP7_75t_L + PLACED ( 5346 1080 ) N ;
    - FILLER_0_7 FILLERxp5_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - FILLER_0_8 FILLERxp5_ASAP7_75t_L + PLACED ( 5454 1080 ) N ;
    - FILLER_0_9 FILLERxp5_ASAP7_75t_L + PLACED ( 5508 1080 ) N ;
    - FILLER_67_0 FILLERxp5_ASAP7_75t_L + PLACED ( 5022 19170 ) FS ;
    - FILLER_67_1 FILLERxp5_ASAP7_75t_L + PLACED ( 5076 19170 ) FS ;
    - FILLER_67_2 FILLERxp5_ASAP7_75t_L + PLACED ( 5130 19170 ) FS ;
    - FILLER_67_3 FILLERxp5_ASAP7_75t_L + PLACED ( 5184 19170 ) FS ;
    - FILLER_67_4 FILLERxp5_ASAP7_75t_L + PLACED ( 5238 19170 ) FS ;
    - FILLER_67_5 FILLERxp5_ASAP7_75t_L + PLACED ( 5292 19170 ) FS ;
    - FILLER_67_6 FILLERxp5_ASAP7_75t_L + PLACED ( 5346 19170 ) FS ;
    - FILLER_67_7 FILLERxp5_ASAP7_75t_L + PLACED ( 5400 19170 ) FS ;
    - FILLER_67_8 FILLERxp5_ASAP7_75t_L + PLACED ( 5454 19170 ) FS ;
    - FILLER_67_9 FILLERxp5_ASAP7_75t_L + PLACED ( 5508 19170 ) FS ;
    - spare_r00_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 17982 10260 ) N ;
    - spare_r00_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 17982 10530 ) FS ;
    - spare_r00_gate0 ICGx1_ASAP7_75t_L + PLACED ( 17982 10800 ) N ;
    - spare_r00_decode0 AND4x1_ASAP7_75t_L + PLACED ( 17982 11070 ) FS ;
    - spare_r00_and0 AND2x2_ASAP7_75t_L + PLACED ( 19818 10260 ) N ;
    - spare_r00_and1 AND2x2_ASAP7_75t_L + PLACED ( 19332 10530 ) FS ;
    - spare_r00_or0 OR2x2_ASAP7_75t_L + PLACED ( 18954 10800 ) N ;
    - spare_r00_or1 OR2x2_ASAP7_75t_L + PLACED ( 18360 11070 ) FS ;
    - spare_r00_aoi0 AO21x1_ASAP7_75t_L + PLACED ( 20142 10260 ) N ;
    - spare_r00_aoi1 AO21x1_ASAP7_75t_L + PLACED ( 19656 10530 ) FS ;
    - spare_r00_mux0 AO22x1_ASAP7_75t_L + PLACED ( 19278 10800 ) N ;
    - spare_r00_inv0 INVx1_ASAP7_75t_L + PLACED ( 18684 11070 ) FS ;
    - spare_r00_inv1 INVx1_ASAP7_75t_L + PLACED ( 19332 10260 ) N ;
    - spare_r00_buf0 BUFx4_ASAP7_75t_L + PLACED ( 19980 10530 ) FS ;
    - spare_r00_buf1 BUFx4_ASAP7_75t_L + PLACED ( 19764 10800 ) N ;
    - spare_r00_hold0 HB1xp67_ASAP7_75t_L + PLACED ( 18846 11070 ) FS ;
    - spare_r00_hold1 HB1xp67_ASAP7_75t_L + PLACED ( 20466 10260 ) N ;
    - spare_r00_hold2 HB4xp67_ASAP7_75t_L + PLACED ( 20358 10530 ) FS ;
    - spare_r00_hold3 HB4xp67_ASAP7_75t_L + PLACED ( 20142 10800 ) N ;
    - spare_r00_high0 TIEHIx1_ASAP7_75t_L + PLACED ( 19062 11070 ) FS ;
    - spare_r00_low0 TIELOx1_ASAP7_75t_L + PLACED ( 20682 10260 ) N ;
    - spare_r00_low1 TIELOx1_ASAP7_75t_L + PLACED ( 20736 10530 ) FS ;
    - spare_r00_low2 TIELOx1_ASAP7_75t_L + PLACED ( 20520 10800 ) N ;
    - spare_r00_low3 TIELOx1_ASAP7_75t_L + PLACED ( 19224 11070 ) FS ;
    - spare_r00_low4 TIELOx1_ASAP7_75t_L + PLACED ( 20844 10260 ) N ;
    - spare_r00_low5 TIELOx1_ASAP7_75t_L + PLACED ( 20898 10530 ) FS ;
    - spare_r01_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 36018 10260 ) N ;
    - spare_r01_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 36018 10530 ) FS ;
    - spare_r01_gate0 ICGx1_ASAP7_75t_L + PLACED ( 36018 10800 ) N ;
    - spare_r01_decode0 AND4x1_ASAP7_75t_L + PLACED ( 36018 11070 ) FS ;
    - spare_r01_and0 AND2x2_ASAP7_75t_L + PLACED ( 37368 10260 ) N ;
    - spare_r01_and1 AND2x2_ASAP7_75t_L + PLACED ( 37368 10530 ) FS ;
    - spare_r01_or0 OR2x2_ASAP7_75t_L + PLACED ( 36990 10800 ) N ;
    - spare_r01_or1 OR2x2_ASAP7_75t_L + PLACED ( 36396 11070 ) FS ;
    - spare_r01_aoi0 AO21x1_ASAP7_75t_L + PLACED ( 37692 10260 ) N ;
    - spare_r01_aoi1 AO21x1_ASAP7_75t_L + PLACED ( 37692 10530 ) FS ;
    - spare_r01_mux0 AO22x1_ASAP7_75t_L + PLACED ( 37314 10800 ) N ;
    - spare_r01_inv0 INVx1_ASAP7_75t_L + PLACED ( 36720 11070 ) FS ;
    - spare_r01_inv1 INVx1_ASAP7_75t_L + PLACED ( 38016 10260 ) N ;
    - spare_r01_buf0 BUFx4_ASAP7_75t_L + PLACED ( 38016 10530 ) FS ;
    - spare_r01_buf1 BUFx4_ASAP7_75t_L + PLACED ( 37800 10800 ) N ;
    - spare_r01_hold0 HB1xp67_ASAP7_75t_L + PLACED ( 36882 11070 ) FS ;
    - spare_r01_hold1 HB1xp67_ASAP7_75t_L + PLACED ( 38178 10260 ) N ;
    - spare_r01_hold2 HB4xp67_ASAP7_75t_L + PLACED ( 38394 10530 ) FS ;
    - spare_r01_hold3 HB4xp67_ASAP7_75t_L + PLACED ( 38178 10800 ) N ;
    - spare_r01_high0 TIEHIx1_ASAP7_75t_L + PLACED ( 37098 11070 ) FS ;
    - spare_r01_low0 TIELOx1_ASAP7_75t_L + PLACED ( 38394 10260 ) N ;
    - spare_r01_low1 TIELOx1_ASAP7_75t_L + PLACED ( 38772 10530 ) FS ;
    - spare_r01_low2 TIELOx1_ASAP7_75t_L + PLACED ( 38556 10800 ) N ;
    - spare_r01_low3 TIELOx1_ASAP7_75t_L + PLACED ( 37260 11070 ) FS ;
    - spare_r01_low4 TIELOx1_ASAP7_75t_L + PLACED ( 38556 10260 ) N ;
    - spare_r01_low5 TIELOx1_ASAP7_75t_L + PLACED ( 38934 10530 ) FS ;
    - spare_g00_buf0 BUFx4_ASAP7_75t_L + PLACED ( 28026 3240 ) N ;
    - spare_g00_buf1 BUFx4_ASAP7_75t_L + PLACED ( 28026 3510 ) FS ;
    - spare_g00_inv0 INVx1_ASAP7_75t_L + PLACED ( 28026 3780 ) N ;
    - spare_g00_inv1 INVx1_ASAP7_75t_L + PLACED ( 28026 4050 ) FS ;
    - spare_g00_hold0 HB1xp67_ASAP7_75t_L + PLACED ( 28404 3240 ) N ;
    - spare_g00_hold1 HB1xp67_ASAP7_75t_L + PLACED ( 28404 3510 ) FS ;
    - spare_g00_hold2 HB4xp67_ASAP7_75t_L + PLACED ( 28188 3780 ) N ;
    - spare_g00_and0 AND2x2_ASAP7_75t_L + PLACED ( 28188 4050 ) FS ;
    - spare_g00_or0 OR2x2_ASAP7_75t_L + PLACED ( 28620 3240 ) N ;
    - spare_g00_high0 TIEHIx1_ASAP7_75t_L + PLACED ( 28620 3510 ) FS ;
    - spare_g00_low0 TIELOx1_ASAP7_75t_L + PLACED ( 28944 3240 ) N ;
    - spare_g00_low1 TIELOx1_ASAP7_75t_L + PLACED ( 28782 3510 ) FS ;
END COMPONENTS
PINS 10 ;
    - d_in[0] + NET d_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 4000 ) N ;
    - d_in[1] + NET d_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 8000 ) N ;
    - d_in[2] + NET d_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 12000 ) N ;
    - d_in[3] + NET d_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 16000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 19000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 1000 ) N ;
    - q_out[0] + NET q_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 8000 ) N ;
    - q_out[1] + NET q_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 12000 ) N ;
END PINS
NETS 142 ;
    - d_in[0] ( PIN d_in[0] ) ( input0 A ) ;
    - d_in[1] ( PIN d_in[1] ) ( input1 A ) ;
    - d_in[2] ( PIN d_in[2] ) ( input2 A ) ;
    - d_in[3] ( PIN d_in[3] ) ( input3 A ) ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( input_se A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( input_si A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( output_so Y ) ;
    - q_out[0] ( PIN q_out[0] ) ( output0 Y ) ;
    - q_out[1] ( PIN q_out[1] ) ( output1 Y ) ;
    - in0 ( input0 Y ) ( u_gate ENA ) ( g0 B ) ( g4 B ) ( g10 B ) ( g12 B ) ( g21 B ) ( g24 B ) ( g40 B ) ;
    - in1 ( input1 Y ) ( g1 B ) ( g6 B ) ( g13 B ) ( g22 B ) ( g25 B ) ( g45 B ) ( spare_r00_and0 A ) ;
    - in2 ( input2 Y ) ( g7 B ) ( g46 B ) ;
    - in3 ( input3 Y ) ( g0 A ) ( g3 B ) ( g15 B ) ( g27 B ) ( g30 B ) ;
    - se ( input_se Y ) ( u_gate SE ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( f5 SE ) ( f6 SE ) ( f7 SE ) ( spare_r00_flop0 SE ) ;
    - si ( input_si Y ) ( f0 SI ) ;
    - clk_leaf ( clkbuf_0 Y ) ( u_gate CLK ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ( spare_r00_flop0 CLK ) + USE CLOCK ;
    - gclk ( u_gate GCLK ) ( f6 CLK ) ( f7 CLK ) + USE CLOCK ;
    - g0_y ( g0 Y ) ( g1 A ) ;
    - g1_y ( g1 Y ) ( g2 A ) ;
    - g2_y ( g2 Y ) ( g3 A ) ;
    - g3_y ( g3 Y ) ( g4 A ) ;
    - g4_y ( g4 Y ) ( g5 A ) ;
    - g5_y ( g5 Y ) ( g6 A ) ( g9 B ) ( g16 B ) ( g18 B ) ( g28 B ) ( g31 B ) ( spare_r00_and0 B ) ;
    - g6_y ( g6 Y ) ( g7 A ) ;
    - g7_y ( g7 Y ) ( g8 A ) ;
    - g8_y ( g8 Y ) ( g9 A ) ;
    - g9_y ( g9 Y ) ( g10 A ) ;
    - g10_y ( g10 Y ) ( g11 A ) ;
    - g11_y ( g11 Y ) ( g12 A ) ( f7 D ) ( spare_r00_and1 A ) ;
    - g12_y ( g12 Y ) ( g13 A ) ;
    - g13_y ( g13 Y ) ( g14 A ) ;
    - g14_y ( g14 Y ) ( g15 A ) ;
    - g15_y ( g15 Y ) ( g16 A ) ;
    - g16_y ( g16 Y ) ( g17 A ) ;
    - g17_y ( g17 Y ) ( g18 A ) ( g33 B ) ( g36 B ) ( f6 D ) ;
    - g18_y ( g18 Y ) ( g19 A ) ;
    - g19_y ( g19 Y ) ( g20 A ) ;
    - g20_y ( g20 Y ) ( g21 A ) ;
    - g21_y ( g21 Y ) ( g22 A ) ;
    - g22_y ( g22 Y ) ( g23 A ) ;
    - g23_y ( g23 Y ) ( g24 A ) ( g34 B ) ( g37 B ) ( f5 D ) ;
    - g24_y ( g24 Y ) ( g25 A ) ;
    - g25_y ( g25 Y ) ( g26 A ) ;
    - g26_y ( g26 Y ) ( g27 A ) ;
    - g27_y ( g27 Y ) ( g28 A ) ;
    - g28_y ( g28 Y ) ( g29 A ) ;
    - g29_y ( g29 Y ) ( g30 A ) ( f4 D ) ;
    - g30_y ( g30 Y ) ( g31 A ) ;
    - g31_y ( g31 Y ) ( g32 A ) ;
    - g32_y ( g32 Y ) ( g33 A ) ;
    - g33_y ( g33 Y ) ( g34 A ) ;
    - g34_y ( g34 Y ) ( g35 A ) ;
    - g35_y ( g35 Y ) ( g36 A ) ( g39 B ) ( g42 B ) ( f3 D ) ;
    - g36_y ( g36 Y ) ( g37 A ) ;
    - g37_y ( g37 Y ) ( g38 A ) ;
    - g38_y ( g38 Y ) ( g39 A ) ;
    - g39_y ( g39 Y ) ( g40 A ) ;
    - g40_y ( g40 Y ) ( g41 A ) ;
    - g41_y ( g41 Y ) ( g42 A ) ( g43 B ) ( f2 D ) ;
    - g42_y ( g42 Y ) ( g43 A ) ;
    - g43_y ( g43 Y ) ( g44 A ) ;
    - g44_y ( g44 Y ) ( g45 A ) ;
    - g45_y ( g45 Y ) ( g46 A ) ;
    - g46_y ( g46 Y ) ( g47 A ) ;
    - g47_y ( g47 Y ) ( g48 A ) ( hold1 A ) ;
    - const0 ( tie_0 L ) ( g48 B ) ;
    - g48_y ( g48 Y ) ( hold0 A ) ;
    - hold0_y ( hold0 Y ) ( f0 D ) ;
    - q0 ( f0 QN ) ( f1 SI ) ;
    - hold1_y ( hold1 Y ) ( f1 D ) ;
    - q1 ( f1 QN ) ( f2 SI ) ;
    - q2 ( f2 QN ) ( f3 SI ) ;
    - q3 ( f3 QN ) ( f4 SI ) ;
    - q4 ( f4 QN ) ( f5 SI ) ;
    - q5 ( f5 QN ) ( f6 SI ) ;
    - q6 ( f6 QN ) ( f7 SI ) ( output0 A ) ;
    - q7 ( f7 QN ) ( output1 A ) ( spare_r00_flop0 SI ) ;
    - spare_r00_flop0_qn ( spare_r00_flop0 QN ) ( output_so A ) ;
    - spare_r00_flop1_qn ( spare_r00_flop1 QN ) ;
    - spare_r00_gate0_gclk ( spare_r00_gate0 GCLK ) ;
    - spare_r00_decode0_y ( spare_r00_decode0 Y ) ;
    - spare_r00_and0_y ( spare_r00_and0 Y ) ( spare_r00_flop0 D ) ;
    - spare_r00_and1_y ( spare_r00_and1 Y ) ( g19 B ) ;
    - spare_r00_or0_y ( spare_r00_or0 Y ) ;
    - spare_r00_or1_y ( spare_r00_or1 Y ) ;
    - spare_r00_aoi0_y ( spare_r00_aoi0 Y ) ;
    - spare_r00_aoi1_y ( spare_r00_aoi1 Y ) ;
    - spare_r00_mux0_y ( spare_r00_mux0 Y ) ;
    - spare_r00_inv0_y ( spare_r00_inv0 Y ) ;
    - spare_r00_inv1_y ( spare_r00_inv1 Y ) ;
    - spare_r00_buf0_y ( spare_r00_buf0 Y ) ;
    - spare_r00_buf1_y ( spare_r00_buf1 Y ) ;
    - spare_r00_hold0_y ( spare_r00_hold0 Y ) ;
    - spare_r00_hold1_y ( spare_r00_hold1 Y ) ;
    - spare_r00_hold2_y ( spare_r00_hold2 Y ) ;
    - spare_r00_hold3_y ( spare_r00_hold3 Y ) ;
    - spare_r00_high0_h ( spare_r00_high0 H ) ( spare_r00_and1 B ) ;
    - spare_r00_tie0 ( spare_r00_low0 L ) ( spare_r00_flop1 CLK ) ( spare_r00_flop1 D ) ( spare_r00_flop1 SE ) ( spare_r00_flop1 SI ) ;
    - spare_r00_tie1 ( spare_r00_low1 L ) ( spare_r00_gate0 CLK ) ( spare_r00_gate0 ENA ) ( spare_r00_gate0 SE ) ( spare_r00_decode0 A ) ( spare_r00_decode0 B ) ( spare_r00_decode0 C ) ( spare_r00_decode0 D ) ;
    - spare_r00_tie2 ( spare_r00_low2 L ) ( spare_r00_or0 A ) ( spare_r00_or0 B ) ( spare_r00_or1 A ) ( spare_r00_or1 B ) ( spare_r00_aoi0 A1 ) ;
    - spare_r00_tie3 ( spare_r00_low3 L ) ( spare_r00_aoi0 A2 ) ( spare_r00_aoi0 B ) ( spare_r00_aoi1 A1 ) ( spare_r00_aoi1 A2 ) ( spare_r00_aoi1 B ) ( spare_r00_mux0 A1 ) ( spare_r00_mux0 A2 ) ( spare_r00_mux0 B1 ) ;
    - spare_r00_tie4 ( spare_r00_low4 L ) ( spare_r00_mux0 B2 ) ( spare_r00_inv0 A ) ( spare_r00_inv1 A ) ( spare_r00_buf0 A ) ( spare_r00_buf1 A ) ( spare_r00_hold0 A ) ( spare_r00_hold1 A ) ( spare_r00_hold2 A ) ;
    - spare_r00_tie5 ( spare_r00_low5 L ) ( spare_r00_hold3 A ) ;
    - spare_r01_flop0_qn ( spare_r01_flop0 QN ) ;
    - spare_r01_flop1_qn ( spare_r01_flop1 QN ) ;
    - spare_r01_gate0_gclk ( spare_r01_gate0 GCLK ) ;
    - spare_r01_decode0_y ( spare_r01_decode0 Y ) ;
    - spare_r01_and0_y ( spare_r01_and0 Y ) ;
    - spare_r01_and1_y ( spare_r01_and1 Y ) ;
    - spare_r01_or0_y ( spare_r01_or0 Y ) ;
    - spare_r01_or1_y ( spare_r01_or1 Y ) ;
    - spare_r01_aoi0_y ( spare_r01_aoi0 Y ) ;
    - spare_r01_aoi1_y ( spare_r01_aoi1 Y ) ;
    - spare_r01_mux0_y ( spare_r01_mux0 Y ) ;
    - spare_r01_inv0_y ( spare_r01_inv0 Y ) ;
    - spare_r01_inv1_y ( spare_r01_inv1 Y ) ;
    - spare_r01_buf0_y ( spare_r01_buf0 Y ) ;
    - spare_r01_buf1_y ( spare_r01_buf1 Y ) ;
    - spare_r01_hold0_y ( spare_r01_hold0 Y ) ;
    - spare_r01_hold1_y ( spare_r01_hold1 Y ) ;
    - spare_r01_hold2_y ( spare_r01_hold2 Y ) ;
    - spare_r01_hold3_y ( spare_r01_hold3 Y ) ;
    - spare_r01_high0_h ( spare_r01_high0 H ) ;
    - spare_r01_tie0 ( spare_r01_low0 L ) ( spare_r01_flop0 CLK ) ( spare_r01_flop0 D ) ( spare_r01_flop0 SE ) ( spare_r01_flop0 SI ) ( spare_r01_flop1 CLK ) ( spare_r01_flop1 D ) ( spare_r01_flop1 SE ) ( spare_r01_flop1 SI ) ;
    - spare_r01_tie1 ( spare_r01_low1 L ) ( spare_r01_gate0 CLK ) ( spare_r01_gate0 ENA ) ( spare_r01_gate0 SE ) ( spare_r01_decode0 A ) ( spare_r01_decode0 B ) ( spare_r01_decode0 C ) ( spare_r01_decode0 D ) ( spare_r01_and0 A ) ;
    - spare_r01_tie2 ( spare_r01_low2 L ) ( spare_r01_and0 B ) ( spare_r01_and1 A ) ( spare_r01_and1 B ) ( spare_r01_or0 A ) ( spare_r01_or0 B ) ( spare_r01_or1 A ) ( spare_r01_or1 B ) ( spare_r01_aoi0 A1 ) ;
    - spare_r01_tie3 ( spare_r01_low3 L ) ( spare_r01_aoi0 A2 ) ( spare_r01_aoi0 B ) ( spare_r01_aoi1 A1 ) ( spare_r01_aoi1 A2 ) ( spare_r01_aoi1 B ) ( spare_r01_mux0 A1 ) ( spare_r01_mux0 A2 ) ( spare_r01_mux0 B1 ) ;
    - spare_r01_tie4 ( spare_r01_low4 L ) ( spare_r01_mux0 B2 ) ( spare_r01_inv0 A ) ( spare_r01_inv1 A ) ( spare_r01_buf0 A ) ( spare_r01_buf1 A ) ( spare_r01_hold0 A ) ( spare_r01_hold1 A ) ( spare_r01_hold2 A ) ;
    - spare_r01_tie5 ( spare_r01_low5 L ) ( spare_r01_hold3 A ) ;
    - spare_g00_buf0_y ( spare_g00_buf0 Y ) ;
    - spare_g00_buf1_y ( spare_g00_buf1 Y ) ;
    - spare_g00_inv0_y ( spare_g00_inv0 Y ) ;
    - spare_g00_inv1_y ( spare_g00_inv1 Y ) ;
    - spare_g00_hold0_y ( spare_g00_hold0 Y ) ;
    - spare_g00_hold1_y ( spare_g00_hold1 Y ) ;
    - spare_g00_hold2_y ( spare_g00_hold2 Y ) ;
    - spare_g00_and0_y ( spare_g00_and0 Y ) ;
    - spare_g00_or0_y ( spare_g00_or0 Y ) ;
    - spare_g00_high0_h ( spare_g00_high0 H ) ;
    - spare_g00_tie0 ( spare_g00_low0 L ) ( spare_g00_buf0 A ) ( spare_g00_buf1 A ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_hold0 A ) ( spare_g00_hold1 A ) ( spare_g00_hold2 A ) ( spare_g00_and0 A ) ;
    - spare_g00_tie1 ( spare_g00_low1 L ) ( spare_g00_and0 B ) ( spare_g00_or0 A ) ( spare_g00_or0 B ) ;
END NETS
END DESIGN
