# ----------------------------------------------------------------------
# bad_floorplan.def    Floorplan that must fail the floorplan check
# ----------------------------------------------------------------------
# expect: aspect macro_count macro_plan pin_side scan_chain tap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62100 32400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 1110 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_rob_a.u_ram_st.u_macro fakeram7_64x256 + FIXED ( 1080 1080 ) N ;
- u_rx_a.capture SDFHx1_ASAP7_75t_L + PLACED ( 50000 10800 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 31000 32352 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 20000 ) N ;
END PINS
NETS 2 ;
- core_clk ( PIN core_clk ) ( u_rx_a.capture CLK ) ;
- scan_en ( PIN scan_en ) ( u_rx_a.capture SE ) ;
END NETS
END DESIGN
