# Written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcsa_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 6000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 108 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 108 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 108 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 108 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 108 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 108 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 108 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
- flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
- flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1350 ) FS ;
- flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
- flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1350 ) FS ;
- flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1620 ) N ;
- flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
- flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1620 ) N ;
- flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1890 ) FS ;
- flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1890 ) FS ;
- flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1890 ) FS ;
- flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
- flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
- flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 5130 2160 ) N ;
- flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
- flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 2430 2430 ) FS ;
- flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 3780 2430 ) FS ;
- flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 5130 2430 ) FS ;
- flop_24 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
- flop_25 SDFHx1_ASAP7_75t_R + PLACED ( 2430 2700 ) N ;
- flop_26 SDFHx1_ASAP7_75t_R + PLACED ( 3780 2700 ) N ;
- flop_27 SDFHx1_ASAP7_75t_R + PLACED ( 5130 2700 ) N ;
- flop_28 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
- flop_29 SDFHx1_ASAP7_75t_R + PLACED ( 2430 2970 ) FS ;
- flop_30 SDFHx1_ASAP7_75t_R + PLACED ( 3780 2970 ) FS ;
- flop_31 SDFHx1_ASAP7_75t_R + PLACED ( 5130 2970 ) FS ;
- flop_32 SDFHx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
- flop_33 SDFHx1_ASAP7_75t_R + PLACED ( 2430 3240 ) N ;
- flop_34 SDFHx1_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
END COMPONENTS
PINS 9 ;
- pcs_rx_valid + NET pcs_rx_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 2000 6000 ) S ;
- pcs_tx_ready + NET pcs_tx_ready + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 2960 6000 ) S ;
- clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 3040 0 ) N ;
- clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 4000 0 ) N ;
- clk_sys + NET clk_sys + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 4960 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 1040 0 ) N ;
- rxq_req + NET rxq_req + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 6032 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M5 ( -60 -1920 ) ( 60 1920 ) + FIXED ( 2760 3000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M5 ( -60 -1920 ) ( 60 1920 ) + FIXED ( 3000 3000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 6920 1080 )
    NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 6920 1080 )
    NEW M4 24 + SHAPE STRIPE ( 1080 2430 ) ( 6920 2430 )
    NEW M5 120 + SHAPE STRIPE ( 2760 1080 ) ( 2760 4920 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 6920 1350 )
    NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 6920 1350 )
    NEW M4 24 + SHAPE STRIPE ( 1080 2700 ) ( 6920 2700 )
    NEW M5 120 + SHAPE STRIPE ( 3000 1080 ) ( 3000 4920 ) ;
END SPECIALNETS
NETS 7 ;
- pcs_rx_valid ( PIN pcs_rx_valid ) ;
- pcs_tx_ready ( PIN pcs_tx_ready ) ;
- clk_link ( PIN clk_link ) ;
- clk_fab ( PIN clk_fab ) ;
- clk_sys ( PIN clk_sys ) ;
- scan_en ( PIN scan_en ) ;
- rxq_req ( PIN rxq_req ) ;
END NETS
END DESIGN
