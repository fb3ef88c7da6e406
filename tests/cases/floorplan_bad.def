# Placed block with two faults for the floorplan check: u_rf_b is turned to E and
# out_tdata[0] sits on the north edge. The macros and pins checks must fail on them.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qep ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 81000 32400 ) ;
ROW ROW_0_0 asap7sc7p5t 0 0 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 19494 0 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 69120 0 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_1_0 asap7sc7p5t 0 270 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 19494 270 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1_2 asap7sc7p5t 69120 270 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_2_0 asap7sc7p5t 0 540 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 19494 540 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2_2 asap7sc7p5t 69120 540 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_3_0 asap7sc7p5t 0 810 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 19494 810 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3_2 asap7sc7p5t 69120 810 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_4_0 asap7sc7p5t 0 1080 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 19494 1080 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_4_2 asap7sc7p5t 69120 1080 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_5_0 asap7sc7p5t 0 1350 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_5_1 asap7sc7p5t 19494 1350 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_5_2 asap7sc7p5t 69120 1350 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_6_0 asap7sc7p5t 0 1620 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_6_1 asap7sc7p5t 19494 1620 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_6_2 asap7sc7p5t 69120 1620 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_7_0 asap7sc7p5t 0 1890 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_7_1 asap7sc7p5t 19494 1890 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_7_2 asap7sc7p5t 69120 1890 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_8_0 asap7sc7p5t 0 2160 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_8_1 asap7sc7p5t 19494 2160 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_8_2 asap7sc7p5t 69120 2160 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_9_0 asap7sc7p5t 0 2430 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_9_1 asap7sc7p5t 19494 2430 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_9_2 asap7sc7p5t 69120 2430 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_10_0 asap7sc7p5t 0 2700 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_10_1 asap7sc7p5t 19494 2700 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_10_2 asap7sc7p5t 69120 2700 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_11_0 asap7sc7p5t 0 2970 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_11_1 asap7sc7p5t 19494 2970 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_11_2 asap7sc7p5t 69120 2970 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_12_0 asap7sc7p5t 0 3240 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_12_1 asap7sc7p5t 19494 3240 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_12_2 asap7sc7p5t 69120 3240 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_13_0 asap7sc7p5t 0 3510 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_13_1 asap7sc7p5t 19494 3510 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_13_2 asap7sc7p5t 69120 3510 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_14_0 asap7sc7p5t 0 3780 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_14_1 asap7sc7p5t 19494 3780 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_14_2 asap7sc7p5t 69120 3780 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_15_0 asap7sc7p5t 0 4050 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_15_1 asap7sc7p5t 19494 4050 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_15_2 asap7sc7p5t 69120 4050 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_16_0 asap7sc7p5t 0 4320 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_16_1 asap7sc7p5t 19494 4320 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_16_2 asap7sc7p5t 69120 4320 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_17_0 asap7sc7p5t 0 4590 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_17_1 asap7sc7p5t 19494 4590 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_17_2 asap7sc7p5t 69120 4590 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_18_0 asap7sc7p5t 0 4860 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_18_1 asap7sc7p5t 19494 4860 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_18_2 asap7sc7p5t 69120 4860 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_19_0 asap7sc7p5t 0 5130 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_19_1 asap7sc7p5t 19494 5130 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_19_2 asap7sc7p5t 69120 5130 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_20_0 asap7sc7p5t 0 5400 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_20_1 asap7sc7p5t 19494 5400 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_20_2 asap7sc7p5t 69120 5400 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_21_0 asap7sc7p5t 0 5670 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_21_1 asap7sc7p5t 19494 5670 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_21_2 asap7sc7p5t 69120 5670 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_22_0 asap7sc7p5t 0 5940 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_22_1 asap7sc7p5t 19494 5940 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_22_2 asap7sc7p5t 69120 5940 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_23_0 asap7sc7p5t 0 6210 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_23_1 asap7sc7p5t 19494 6210 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_23_2 asap7sc7p5t 69120 6210 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_24_0 asap7sc7p5t 0 6480 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_24_1 asap7sc7p5t 19494 6480 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_24_2 asap7sc7p5t 69120 6480 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_25_0 asap7sc7p5t 0 6750 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_25_1 asap7sc7p5t 19494 6750 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_25_2 asap7sc7p5t 69120 6750 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_26_0 asap7sc7p5t 0 7020 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_26_1 asap7sc7p5t 19494 7020 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_26_2 asap7sc7p5t 69120 7020 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_27_0 asap7sc7p5t 0 7290 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_27_1 asap7sc7p5t 19494 7290 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_27_2 asap7sc7p5t 69120 7290 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_28_0 asap7sc7p5t 0 7560 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_28_1 asap7sc7p5t 19494 7560 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_28_2 asap7sc7p5t 69120 7560 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_29_0 asap7sc7p5t 0 7830 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_29_1 asap7sc7p5t 19494 7830 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_29_2 asap7sc7p5t 69120 7830 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_30_0 asap7sc7p5t 0 8100 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_30_1 asap7sc7p5t 19494 8100 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_30_2 asap7sc7p5t 69120 8100 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_31_0 asap7sc7p5t 0 8370 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_31_1 asap7sc7p5t 19494 8370 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_31_2 asap7sc7p5t 69120 8370 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_32_0 asap7sc7p5t 0 8640 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_32_1 asap7sc7p5t 19494 8640 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_32_2 asap7sc7p5t 69120 8640 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_33_0 asap7sc7p5t 0 8910 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_33_1 asap7sc7p5t 19494 8910 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_33_2 asap7sc7p5t 69120 8910 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_34_0 asap7sc7p5t 0 9180 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_34_1 asap7sc7p5t 19494 9180 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_34_2 asap7sc7p5t 69120 9180 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_35_0 asap7sc7p5t 0 9450 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_35_1 asap7sc7p5t 19494 9450 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_36_0 asap7sc7p5t 0 9720 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_36_1 asap7sc7p5t 19494 9720 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_37_0 asap7sc7p5t 0 9990 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_37_1 asap7sc7p5t 19494 9990 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_38_0 asap7sc7p5t 0 10260 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_38_1 asap7sc7p5t 19494 10260 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_39_0 asap7sc7p5t 0 10530 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_39_1 asap7sc7p5t 19494 10530 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_40_0 asap7sc7p5t 0 10800 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_40_1 asap7sc7p5t 19494 10800 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_41_0 asap7sc7p5t 0 11070 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_41_1 asap7sc7p5t 19494 11070 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_42_0 asap7sc7p5t 0 11340 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_42_1 asap7sc7p5t 19494 11340 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_43_0 asap7sc7p5t 0 11610 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_43_1 asap7sc7p5t 19494 11610 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_44_0 asap7sc7p5t 0 11880 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_44_1 asap7sc7p5t 19494 11880 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_45_0 asap7sc7p5t 0 12150 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_45_1 asap7sc7p5t 19494 12150 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_46_0 asap7sc7p5t 0 12420 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_46_1 asap7sc7p5t 19494 12420 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_47_0 asap7sc7p5t 0 12690 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_47_1 asap7sc7p5t 19494 12690 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_48_0 asap7sc7p5t 0 12960 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_48_1 asap7sc7p5t 19494 12960 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_49_0 asap7sc7p5t 0 13230 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_49_1 asap7sc7p5t 19494 13230 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_50_0 asap7sc7p5t 0 13500 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_50_1 asap7sc7p5t 19494 13500 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_51_0 asap7sc7p5t 0 13770 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_51_1 asap7sc7p5t 19494 13770 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_52_0 asap7sc7p5t 0 14040 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_52_1 asap7sc7p5t 19494 14040 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_53_0 asap7sc7p5t 0 14310 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_53_1 asap7sc7p5t 19494 14310 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_54_0 asap7sc7p5t 0 14580 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_54_1 asap7sc7p5t 19494 14580 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_55_0 asap7sc7p5t 0 14850 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_55_1 asap7sc7p5t 19494 14850 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_56_0 asap7sc7p5t 0 15120 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_56_1 asap7sc7p5t 19494 15120 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_57_0 asap7sc7p5t 0 15390 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_57_1 asap7sc7p5t 19494 15390 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_58_0 asap7sc7p5t 0 15660 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_58_1 asap7sc7p5t 19494 15660 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_59_0 asap7sc7p5t 0 15930 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_59_1 asap7sc7p5t 19494 15930 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_60_0 asap7sc7p5t 0 16200 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_60_1 asap7sc7p5t 19494 16200 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_61_0 asap7sc7p5t 0 16470 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_61_1 asap7sc7p5t 19494 16470 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_62_0 asap7sc7p5t 0 16740 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_62_1 asap7sc7p5t 19494 16740 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_63_0 asap7sc7p5t 0 17010 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_63_1 asap7sc7p5t 19494 17010 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_64_0 asap7sc7p5t 0 17280 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_64_1 asap7sc7p5t 19494 17280 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_65_0 asap7sc7p5t 0 17550 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_65_1 asap7sc7p5t 19494 17550 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_66_0 asap7sc7p5t 0 17820 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_66_1 asap7sc7p5t 19494 17820 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_67_0 asap7sc7p5t 0 18090 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_67_1 asap7sc7p5t 19494 18090 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_68_0 asap7sc7p5t 0 18360 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_68_1 asap7sc7p5t 19494 18360 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_69_0 asap7sc7p5t 0 18630 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_69_1 asap7sc7p5t 19494 18630 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_70_0 asap7sc7p5t 0 18900 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_70_1 asap7sc7p5t 19494 18900 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_71_0 asap7sc7p5t 0 19170 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_71_1 asap7sc7p5t 19494 19170 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_72_0 asap7sc7p5t 0 19440 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_72_1 asap7sc7p5t 19494 19440 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_73_0 asap7sc7p5t 0 19710 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_73_1 asap7sc7p5t 19494 19710 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_74_0 asap7sc7p5t 0 19980 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_74_1 asap7sc7p5t 19494 19980 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_75_0 asap7sc7p5t 0 20250 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_75_1 asap7sc7p5t 19494 20250 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_76_0 asap7sc7p5t 0 20520 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_76_1 asap7sc7p5t 19494 20520 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_77_0 asap7sc7p5t 0 20790 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_77_1 asap7sc7p5t 19494 20790 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_78_0 asap7sc7p5t 0 21060 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_78_1 asap7sc7p5t 19494 21060 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_79_0 asap7sc7p5t 0 21330 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_79_1 asap7sc7p5t 19494 21330 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_80_0 asap7sc7p5t 0 21600 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_80_1 asap7sc7p5t 19494 21600 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_81_0 asap7sc7p5t 0 21870 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_81_1 asap7sc7p5t 19494 21870 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_82_0 asap7sc7p5t 0 22140 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_82_1 asap7sc7p5t 19494 22140 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_83_0 asap7sc7p5t 0 22410 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_83_1 asap7sc7p5t 19494 22410 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_84_0 asap7sc7p5t 0 22680 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_84_1 asap7sc7p5t 19494 22680 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_85_0 asap7sc7p5t 0 22950 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_85_1 asap7sc7p5t 19494 22950 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_86_0 asap7sc7p5t 0 23220 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_86_1 asap7sc7p5t 19494 23220 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_87_0 asap7sc7p5t 0 23490 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_87_1 asap7sc7p5t 19494 23490 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_88_0 asap7sc7p5t 0 23760 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_88_1 asap7sc7p5t 19494 23760 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_89_0 asap7sc7p5t 0 24030 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_89_1 asap7sc7p5t 19494 24030 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_90_0 asap7sc7p5t 0 24300 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_90_1 asap7sc7p5t 19494 24300 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_91_0 asap7sc7p5t 0 24570 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_91_1 asap7sc7p5t 19494 24570 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_92_0 asap7sc7p5t 0 24840 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_92_1 asap7sc7p5t 19494 24840 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_93_0 asap7sc7p5t 0 25110 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_93_1 asap7sc7p5t 19494 25110 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_94_0 asap7sc7p5t 0 25380 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_94_1 asap7sc7p5t 19494 25380 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_95_0 asap7sc7p5t 0 25650 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_95_1 asap7sc7p5t 19494 25650 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_96_0 asap7sc7p5t 0 25920 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_96_1 asap7sc7p5t 19494 25920 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_97_0 asap7sc7p5t 0 26190 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_97_1 asap7sc7p5t 19494 26190 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_98_0 asap7sc7p5t 0 26460 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_98_1 asap7sc7p5t 19494 26460 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_99_0 asap7sc7p5t 0 26730 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_99_1 asap7sc7p5t 19494 26730 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_100_0 asap7sc7p5t 0 27000 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_100_1 asap7sc7p5t 19494 27000 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_101_0 asap7sc7p5t 0 27270 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_101_1 asap7sc7p5t 19494 27270 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_102_0 asap7sc7p5t 0 27540 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_102_1 asap7sc7p5t 19494 27540 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_103_0 asap7sc7p5t 0 27810 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_103_1 asap7sc7p5t 19494 27810 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_104_0 asap7sc7p5t 0 28080 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_104_1 asap7sc7p5t 19494 28080 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_105_0 asap7sc7p5t 0 28350 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_105_1 asap7sc7p5t 19494 28350 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_106_0 asap7sc7p5t 0 28620 FS DO 166 BY 1 STEP 54 0 ;
ROW ROW_106_1 asap7sc7p5t 19494 28620 FS DO 1139 BY 1 STEP 54 0 ;
ROW ROW_107_0 asap7sc7p5t 0 28890 N DO 166 BY 1 STEP 54 0 ;
ROW ROW_107_1 asap7sc7p5t 19494 28890 N DO 1139 BY 1 STEP 54 0 ;
ROW ROW_108_0 asap7sc7p5t 0 29160 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_109_0 asap7sc7p5t 0 29430 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_110_0 asap7sc7p5t 0 29700 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_111_0 asap7sc7p5t 0 29970 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_112_0 asap7sc7p5t 0 30240 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_113_0 asap7sc7p5t 0 30510 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_114_0 asap7sc7p5t 0 30780 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_115_0 asap7sc7p5t 0 31050 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_116_0 asap7sc7p5t 0 31320 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_117_0 asap7sc7p5t 0 31590 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_118_0 asap7sc7p5t 0 31860 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_119_0 asap7sc7p5t 0 32130 N DO 1500 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_rf_a fakeregfile_64x64 + FIXED ( 10044 0 ) N ;
    - u_rf_b fakeregfile_64x64 + FIXED ( 40014 0 ) E ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40500 42 ) N ;
    - in_tdata[0] + NET in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 16200 ) N ;
    - out_tdata[0] + NET out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 32358 ) N ;
END PINS
END DESIGN
