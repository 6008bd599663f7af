# test case of tests/test_check_spares.py, a 60 x 10 um core with two grid spare groups and the four extra groups
# the spare components and the tie nets were expanded from the role table of scripts/check_spares.py
# by a one-off Python loop, the rest is hand-written
# clock: clk feeds a free-running leaf, a clock gate of the register block that drives its register itself,
# and the gate of rate control, whose leaf feeds the spare flops' buffers; cfg_clk clocks the bridge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62154 12150 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_33_1 asap7sc7p5t 1080 9990 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_33_2 asap7sc7p5t 30294 9990 FS DO 570 BY 1 STEP 54 0 ;
ROW ROW_34_1 asap7sc7p5t 1080 10260 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_34_2 asap7sc7p5t 30294 10260 N DO 570 BY 1 STEP 54 0 ;
ROW ROW_35_1 asap7sc7p5t 1080 10530 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_35_2 asap7sc7p5t 30294 10530 FS DO 570 BY 1 STEP 54 0 ;
ROW ROW_36_1 asap7sc7p5t 1080 10800 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_36_2 asap7sc7p5t 30294 10800 N DO 570 BY 1 STEP 54 0 ;
COMPONENTS 127 ;
    - u_regs.ctrl_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19980 5130 ) FS ;
    - u_regs.ctrl_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21600 5940 ) N ;
    - u_regs.cfg_tie TIELOx1_ASAP7_75t_L + PLACED ( 23436 5940 ) N ;
    - u_reg_bridge.addr_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20520 6750 ) FS ;
    - u_reg_bridge.ack_q$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 22680 7020 ) N ;
    - u_rate_control.budget_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 36720 5400 ) N ;
    - u_rate_control.budget_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 38880 6210 ) FS ;
    - u_rate_control.budget_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 37800 7020 ) N ;
    - _000410_ NAND2x1_ASAP7_75t_L + PLACED ( 25920 5940 ) N ;
    - _000411_ INVx1_ASAP7_75t_L + PLACED ( 30024 6480 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_40 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1080 ) N ;
    - spare_g00_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 8100 5940 ) N ;
    - spare_g00_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 8100 6210 ) FS ;
    - spare_g00_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 9450 5940 ) N ;
    - spare_g00_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 9774 5940 ) N ;
    - spare_g00_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 10098 5940 ) N ;
    - spare_g00_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 10422 5940 ) N ;
    - spare_g00_nor1 NOR2x1_ASAP7_75t_L + PLACED ( 10746 5940 ) N ;
    - spare_g00_inv0 INVx1_ASAP7_75t_L + PLACED ( 11070 5940 ) N ;
    - spare_g00_inv1 INVx1_ASAP7_75t_L + PLACED ( 11232 5940 ) N ;
    - spare_g00_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 9450 6210 ) FS ;
    - spare_g00_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 9882 6210 ) FS ;
    - spare_g00_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 10314 6210 ) FS ;
    - spare_g00_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 10854 6210 ) FS ;
    - spare_g00_buf0 BUFx2_ASAP7_75t_L + PLACED ( 11394 6210 ) FS ;
    - spare_g00_buf1 BUFx2_ASAP7_75t_L + PLACED ( 11664 6210 ) FS ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 11934 6210 ) FS ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 12096 6210 ) FS ;
    - spare_g01_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 48060 5940 ) N ;
    - spare_g01_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 48060 6210 ) FS ;
    - spare_g01_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 49410 5940 ) N ;
    - spare_g01_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 49734 5940 ) N ;
    - spare_g01_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 50058 5940 ) N ;
    - spare_g01_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 50382 5940 ) N ;
    - spare_g01_nor1 NOR2x1_ASAP7_75t_L + PLACED ( 50706 5940 ) N ;
    - spare_g01_inv0 INVx1_ASAP7_75t_L + PLACED ( 51030 5940 ) N ;
    - spare_g01_inv1 INVx1_ASAP7_75t_L + PLACED ( 51192 5940 ) N ;
    - spare_g01_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 49410 6210 ) FS ;
    - spare_g01_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 49842 6210 ) FS ;
    - spare_g01_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 50274 6210 ) FS ;
    - spare_g01_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 50814 6210 ) FS ;
    - spare_g01_buf0 BUFx2_ASAP7_75t_L + PLACED ( 51354 6210 ) FS ;
    - spare_g01_buf1 BUFx2_ASAP7_75t_L + PLACED ( 51624 6210 ) FS ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 51894 6210 ) FS ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 52056 6210 ) FS ;
    - spare_regs0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 18900 2970 ) FS ;
    - spare_regs0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 18900 3240 ) N ;
    - spare_regs0_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 20250 2970 ) FS ;
    - spare_regs0_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 20574 2970 ) FS ;
    - spare_regs0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 20898 2970 ) FS ;
    - spare_regs0_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 21222 2970 ) FS ;
    - spare_regs0_nor1 NOR2x1_ASAP7_75t_L + PLACED ( 21546 2970 ) FS ;
    - spare_regs0_inv0 INVx1_ASAP7_75t_L + PLACED ( 21870 2970 ) FS ;
    - spare_regs0_inv1 INVx1_ASAP7_75t_L + PLACED ( 22032 2970 ) FS ;
    - spare_regs0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 20250 3240 ) N ;
    - spare_regs0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 20682 3240 ) N ;
    - spare_regs0_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 21114 3240 ) N ;
    - spare_regs0_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 21654 3240 ) N ;
    - spare_regs0_buf0 BUFx2_ASAP7_75t_L + PLACED ( 22194 3240 ) N ;
    - spare_regs0_buf1 BUFx2_ASAP7_75t_L + PLACED ( 22464 3240 ) N ;
    - spare_regs0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 22734 3240 ) N ;
    - spare_regs0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 22896 3240 ) N ;
    - spare_regs1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 18900 8910 ) FS ;
    - spare_regs1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 18900 9180 ) N ;
    - spare_regs1_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 20250 8910 ) FS ;
    - spare_regs1_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 20574 8910 ) FS ;
    - spare_regs1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 20898 8910 ) FS ;
    - spare_regs1_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 21222 8910 ) FS ;
    - spare_regs1_nor1 NOR2x1_ASAP7_75t_L + PLACED ( 21546 8910 ) FS ;
    - spare_regs1_inv0 INVx1_ASAP7_75t_L + PLACED ( 21870 8910 ) FS ;
    - spare_regs1_inv1 INVx1_ASAP7_75t_L + PLACED ( 22032 8910 ) FS ;
    - spare_regs1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 20250 9180 ) N ;
    - spare_regs1_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 20682 9180 ) N ;
    - spare_regs1_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 21114 9180 ) N ;
    - spare_regs1_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 21654 9180 ) N ;
    - spare_regs1_buf0 BUFx2_ASAP7_75t_L + PLACED ( 22194 9180 ) N ;
    - spare_regs1_buf1 BUFx2_ASAP7_75t_L + PLACED ( 22464 9180 ) N ;
    - spare_regs1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 22734 9180 ) N ;
    - spare_regs1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 22896 9180 ) N ;
    - spare_rc0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 37044 2970 ) FS ;
    - spare_rc0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 37044 3240 ) N ;
    - spare_rc0_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 38394 2970 ) FS ;
    - spare_rc0_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 38718 2970 ) FS ;
    - spare_rc0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 39042 2970 ) FS ;
    - spare_rc0_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 39366 2970 ) FS ;
    - spare_rc0_nor1 NOR2x1_ASAP7_75t_L + PLACED ( 39690 2970 ) FS ;
    - spare_rc0_inv0 INVx1_ASAP7_75t_L + PLACED ( 40014 2970 ) FS ;
    - spare_rc0_inv1 INVx1_ASAP7_75t_L + PLACED ( 40176 2970 ) FS ;
    - spare_rc0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 38394 3240 ) N ;
    - spare_rc0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 38826 3240 ) N ;
    - spare_rc0_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 39258 3240 ) N ;
    - spare_rc0_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 39798 3240 ) N ;
    - spare_rc0_buf0 BUFx2_ASAP7_75t_L + PLACED ( 40338 3240 ) N ;
    - spare_rc0_buf1 BUFx2_ASAP7_75t_L + PLACED ( 40608 3240 ) N ;
    - spare_rc0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 40878 3240 ) N ;
    - spare_rc0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 41040 3240 ) N ;
    - spare_rc1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 37044 8910 ) FS ;
    - spare_rc1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 37044 9180 ) N ;
    - spare_rc1_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 38394 8910 ) FS ;
    - spare_rc1_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 38718 8910 ) FS ;
    - spare_rc1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 39042 8910 ) FS ;
    - spare_rc1_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 39366 8910 ) FS ;
    - spare_rc1_nor1 NOR2x1_ASAP7_75t_L + PLACED ( 39690 8910 ) FS ;
    - spare_rc1_inv0 INVx1_ASAP7_75t_L + PLACED ( 40014 8910 ) FS ;
    - spare_rc1_inv1 INVx1_ASAP7_75t_L + PLACED ( 40176 8910 ) FS ;
    - spare_rc1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 38394 9180 ) N ;
    - spare_rc1_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 38826 9180 ) N ;
    - spare_rc1_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 39258 9180 ) N ;
    - spare_rc1_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 39798 9180 ) N ;
    - spare_rc1_buf0 BUFx2_ASAP7_75t_L + PLACED ( 40338 9180 ) N ;
    - spare_rc1_buf1 BUFx2_ASAP7_75t_L + PLACED ( 40608 9180 ) N ;
    - spare_rc1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 40878 9180 ) N ;
    - spare_rc1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 41040 9180 ) N ;
    - u_rate_control.budget_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + SOURCE NETLIST + PLACED ( 39960 5670 ) FS ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 31050 5940 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 24300 6480 ) N ;
    - clkbuf_0_cfg_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1620 6210 ) FS ;
    - u_regs.u_count_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 22140 6480 ) N ;
    - u_rate_control.u_cg_s03.u_icg ICGx1_ASAP7_75t_R + PLACED ( 37800 5940 ) N ;
    - clkbuf_leaf_0__000500_ BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 38880 5940 ) N ;
    - clock_spare_g00 BUFx2_ASAP7_75t_L + PLACED ( 11394 5940 ) N ;
    - clock_spare_g01 BUFx2_ASAP7_75t_L + PLACED ( 51354 5940 ) N ;
    - clock_spare_regs0 BUFx2_ASAP7_75t_L + PLACED ( 22194 2970 ) FS ;
    - clock_spare_regs1 BUFx2_ASAP7_75t_L + PLACED ( 22194 8910 ) FS ;
    - clock_spare_rc0 BUFx2_ASAP7_75t_L + PLACED ( 40338 2970 ) FS ;
    - clock_spare_rc1 BUFx2_ASAP7_75t_L + PLACED ( 40338 8910 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 31077 0 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 0 6300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 30021 0 ) N ;
    - scan_in + NET scan_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 0 6012 ) N ;
    - scan_out + NET scan_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 62154 6012 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 61074 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 61074 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 61074 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 61074 * ) ;
END SPECIALNETS
NETS 27 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 31077 0 ) ( * 5990 ) VIA45
      NEW M4 ( 31077 5990 ) ( 31100 * ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( u_regs.u_count_gate.u_icg CLK )
      ( u_rate_control.u_cg_s03.u_icg CLK ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_regs.ctrl_q\[0\]$_DFF_P_ CLK ) ( u_reg_bridge.ack_q$_SDFFE_PP0P_ CLK )
      + USE CLOCK ;
    - _000501_ ( u_regs.u_count_gate.u_icg GCLK ) ( u_regs.ctrl_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - _000500_ ( u_rate_control.u_cg_s03.u_icg GCLK ) ( clkbuf_leaf_0__000500_ A ) + USE CLOCK ;
    - clknet_leaf_0__000500_ ( clkbuf_leaf_0__000500_ Y ) ( u_rate_control.budget_q\[0\]$_DFF_P_ CLK )
      ( u_rate_control.budget_q\[1\]$_DFF_P_ CLK ) ( u_rate_control.budget_q\[2\]$_DFF_P_ CLK )
      ( u_rate_control.budget_q\[3\]$_DFF_P_ CLK ) ( clock_spare_g00 A ) ( clock_spare_g01 A ) ( clock_spare_regs0 A )
      ( clock_spare_regs1 A ) ( clock_spare_rc0 A ) ( clock_spare_rc1 A )
      + USE CLOCK
      + ROUTED M4 ( 9000 6100 ) ( 49000 * )
      NEW M3 ( 9000 6100 ) ( * 5990 ) VIA34
      NEW M2 ( 9000 5990 ) RECT ( -9 -9 9 9 ) ;
    - clock_spare_g00_net ( clock_spare_g00 Y ) ( spare_g00_flop0 CLK ) ( spare_g00_flop1 CLK ) + USE CLOCK ;
    - clock_spare_g01_net ( clock_spare_g01 Y ) ( spare_g01_flop0 CLK ) ( spare_g01_flop1 CLK ) + USE CLOCK ;
    - clock_spare_regs0_net ( clock_spare_regs0 Y ) ( spare_regs0_flop0 CLK ) ( spare_regs0_flop1 CLK ) + USE CLOCK ;
    - clock_spare_regs1_net ( clock_spare_regs1 Y ) ( spare_regs1_flop0 CLK ) ( spare_regs1_flop1 CLK ) + USE CLOCK ;
    - clock_spare_rc0_net ( clock_spare_rc0 Y ) ( spare_rc0_flop0 CLK ) ( spare_rc0_flop1 CLK ) + USE CLOCK ;
    - clock_spare_rc1_net ( clock_spare_rc1 Y ) ( spare_rc1_flop0 CLK ) ( spare_rc1_flop1 CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( clkbuf_0_cfg_clk A ) + USE CLOCK ;
    - clknet_0_cfg_clk ( clkbuf_0_cfg_clk Y ) ( u_reg_bridge.addr_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_regs.u_count_gate.u_icg SE ) ( u_rate_control.u_cg_s03.u_icg SE ) ( u_regs.ctrl_q\[0\]$_DFF_P_ SE ) ( u_regs.ctrl_q\[1\]$_DFF_P_ SE ) ( u_reg_bridge.addr_q\[0\]$_DFF_P_ SE ) ( u_reg_bridge.ack_q$_SDFFE_PP0P_ SE )
      ( u_rate_control.budget_q\[0\]$_DFF_P_ SE ) ( u_rate_control.budget_q\[1\]$_DFF_P_ SE ) ( u_rate_control.budget_q\[2\]$_DFF_P_ SE ) ( u_rate_control.budget_q\[3\]$_DFF_P_ SE )
      + USE SCAN ;
    - scan_0 ( PIN scan_in ) ( u_regs.ctrl_q\[0\]$_DFF_P_ SI ) + USE SCAN ;
    - scan_1 ( u_regs.ctrl_q\[0\]$_DFF_P_ QN ) ( PIN scan_out ) + USE SCAN ;
    - spare_g00_lo ( spare_g00_tielo L ) ( spare_g00_flop0 D ) ( spare_g00_flop0 SE ) ( spare_g00_flop0 SI ) ( spare_g00_flop1 D ) ( spare_g00_flop1 SE ) ( spare_g00_flop1 SI ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A )
      ( spare_g00_nand1 B ) ( spare_g00_nand2 A ) ( spare_g00_nand2 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_nor1 A )
      ( spare_g00_nor1 B ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_aoi21 A1 ) ( spare_g00_aoi21 A2 ) ( spare_g00_aoi21 B )
      ( spare_g00_oai21 A1 ) ( spare_g00_oai21 A2 ) ( spare_g00_oai21 B ) ( spare_g00_aoi22 A1 ) ( spare_g00_aoi22 A2 ) ( spare_g00_aoi22 B1 )
      ( spare_g00_aoi22 B2 ) ( spare_g00_oai22 A1 ) ( spare_g00_oai22 A2 ) ( spare_g00_oai22 B1 ) ( spare_g00_oai22 B2 ) ( spare_g00_buf0 A )
      ( spare_g00_buf1 A )
      + USE SIGNAL ;
    - spare_g01_lo ( spare_g01_tielo L ) ( spare_g01_flop0 D ) ( spare_g01_flop0 SE ) ( spare_g01_flop0 SI ) ( spare_g01_flop1 D ) ( spare_g01_flop1 SE ) ( spare_g01_flop1 SI ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A )
      ( spare_g01_nand1 B ) ( spare_g01_nand2 A ) ( spare_g01_nand2 B ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B ) ( spare_g01_nor1 A )
      ( spare_g01_nor1 B ) ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) ( spare_g01_aoi21 A1 ) ( spare_g01_aoi21 A2 ) ( spare_g01_aoi21 B )
      ( spare_g01_oai21 A1 ) ( spare_g01_oai21 A2 ) ( spare_g01_oai21 B ) ( spare_g01_aoi22 A1 ) ( spare_g01_aoi22 A2 ) ( spare_g01_aoi22 B1 )
      ( spare_g01_aoi22 B2 ) ( spare_g01_oai22 A1 ) ( spare_g01_oai22 A2 ) ( spare_g01_oai22 B1 ) ( spare_g01_oai22 B2 ) ( spare_g01_buf0 A )
      ( spare_g01_buf1 A )
      + USE SIGNAL ;
    - spare_regs0_lo ( spare_regs0_tielo L ) ( spare_regs0_flop0 D ) ( spare_regs0_flop0 SE ) ( spare_regs0_flop0 SI ) ( spare_regs0_flop1 D ) ( spare_regs0_flop1 SE ) ( spare_regs0_flop1 SI ) ( spare_regs0_nand0 A ) ( spare_regs0_nand0 B ) ( spare_regs0_nand1 A )
      ( spare_regs0_nand1 B ) ( spare_regs0_nand2 A ) ( spare_regs0_nand2 B ) ( spare_regs0_nor0 A ) ( spare_regs0_nor0 B ) ( spare_regs0_nor1 A )
      ( spare_regs0_nor1 B ) ( spare_regs0_inv0 A ) ( spare_regs0_inv1 A ) ( spare_regs0_aoi21 A1 ) ( spare_regs0_aoi21 A2 ) ( spare_regs0_aoi21 B )
      ( spare_regs0_oai21 A1 ) ( spare_regs0_oai21 A2 ) ( spare_regs0_oai21 B ) ( spare_regs0_aoi22 A1 ) ( spare_regs0_aoi22 A2 ) ( spare_regs0_aoi22 B1 )
      ( spare_regs0_aoi22 B2 ) ( spare_regs0_oai22 A1 ) ( spare_regs0_oai22 A2 ) ( spare_regs0_oai22 B1 ) ( spare_regs0_oai22 B2 ) ( spare_regs0_buf0 A )
      ( spare_regs0_buf1 A )
      + USE SIGNAL ;
    - spare_regs1_lo ( spare_regs1_tielo L ) ( spare_regs1_flop0 D ) ( spare_regs1_flop0 SE ) ( spare_regs1_flop0 SI ) ( spare_regs1_flop1 D ) ( spare_regs1_flop1 SE ) ( spare_regs1_flop1 SI ) ( spare_regs1_nand0 A ) ( spare_regs1_nand0 B ) ( spare_regs1_nand1 A )
      ( spare_regs1_nand1 B ) ( spare_regs1_nand2 A ) ( spare_regs1_nand2 B ) ( spare_regs1_nor0 A ) ( spare_regs1_nor0 B ) ( spare_regs1_nor1 A )
      ( spare_regs1_nor1 B ) ( spare_regs1_inv0 A ) ( spare_regs1_inv1 A ) ( spare_regs1_aoi21 A1 ) ( spare_regs1_aoi21 A2 ) ( spare_regs1_aoi21 B )
      ( spare_regs1_oai21 A1 ) ( spare_regs1_oai21 A2 ) ( spare_regs1_oai21 B ) ( spare_regs1_aoi22 A1 ) ( spare_regs1_aoi22 A2 ) ( spare_regs1_aoi22 B1 )
      ( spare_regs1_aoi22 B2 ) ( spare_regs1_oai22 A1 ) ( spare_regs1_oai22 A2 ) ( spare_regs1_oai22 B1 ) ( spare_regs1_oai22 B2 ) ( spare_regs1_buf0 A )
      ( spare_regs1_buf1 A )
      + USE SIGNAL ;
    - spare_rc0_lo ( spare_rc0_tielo L ) ( spare_rc0_flop0 D ) ( spare_rc0_flop0 SE ) ( spare_rc0_flop0 SI ) ( spare_rc0_flop1 D ) ( spare_rc0_flop1 SE ) ( spare_rc0_flop1 SI ) ( spare_rc0_nand0 A ) ( spare_rc0_nand0 B ) ( spare_rc0_nand1 A )
      ( spare_rc0_nand1 B ) ( spare_rc0_nand2 A ) ( spare_rc0_nand2 B ) ( spare_rc0_nor0 A ) ( spare_rc0_nor0 B ) ( spare_rc0_nor1 A )
      ( spare_rc0_nor1 B ) ( spare_rc0_inv0 A ) ( spare_rc0_inv1 A ) ( spare_rc0_aoi21 A1 ) ( spare_rc0_aoi21 A2 ) ( spare_rc0_aoi21 B )
      ( spare_rc0_oai21 A1 ) ( spare_rc0_oai21 A2 ) ( spare_rc0_oai21 B ) ( spare_rc0_aoi22 A1 ) ( spare_rc0_aoi22 A2 ) ( spare_rc0_aoi22 B1 )
      ( spare_rc0_aoi22 B2 ) ( spare_rc0_oai22 A1 ) ( spare_rc0_oai22 A2 ) ( spare_rc0_oai22 B1 ) ( spare_rc0_oai22 B2 ) ( spare_rc0_buf0 A )
      ( spare_rc0_buf1 A )
      + USE SIGNAL ;
    - spare_rc1_lo ( spare_rc1_tielo L ) ( spare_rc1_flop0 D ) ( spare_rc1_flop0 SE ) ( spare_rc1_flop0 SI ) ( spare_rc1_flop1 D ) ( spare_rc1_flop1 SE ) ( spare_rc1_flop1 SI ) ( spare_rc1_nand0 A ) ( spare_rc1_nand0 B ) ( spare_rc1_nand1 A )
      ( spare_rc1_nand1 B ) ( spare_rc1_nand2 A ) ( spare_rc1_nand2 B ) ( spare_rc1_nor0 A ) ( spare_rc1_nor0 B ) ( spare_rc1_nor1 A )
      ( spare_rc1_nor1 B ) ( spare_rc1_inv0 A ) ( spare_rc1_inv1 A ) ( spare_rc1_aoi21 A1 ) ( spare_rc1_aoi21 A2 ) ( spare_rc1_aoi21 B )
      ( spare_rc1_oai21 A1 ) ( spare_rc1_oai21 A2 ) ( spare_rc1_oai21 B ) ( spare_rc1_aoi22 A1 ) ( spare_rc1_aoi22 A2 ) ( spare_rc1_aoi22 B1 )
      ( spare_rc1_aoi22 B2 ) ( spare_rc1_oai22 A1 ) ( spare_rc1_oai22 A2 ) ( spare_rc1_oai22 B1 ) ( spare_rc1_oai22 B2 ) ( spare_rc1_buf0 A )
      ( spare_rc1_buf1 A )
      + USE SIGNAL ;
    - u_regs.cfg_zero ( u_regs.cfg_tie L ) ( _000410_ B ) + USE SIGNAL ;
    - u_regs.ctrl\[0\] ( u_regs.ctrl_q\[0\]$_DFF_P_ QN ) ( _000410_ A ) ( u_regs.u_count_gate.u_icg ENA )
      ( u_rate_control.u_cg_s03.u_icg ENA ) + USE SIGNAL ;
    - _000412_ ( _000410_ Y ) ( _000411_ A ) + USE SIGNAL
      + ROUTED M2 ( 26100 5990 ) ( 30100 * )
      NEW M1 ( 26100 5990 ) VIA12
      NEW M1 ( 30100 5990 ) ( * 6530 ) ;
    - _000413_ ( _000411_ Y ) ( u_rate_control.budget_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
