# Hand-written for the spare cell change test.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dprx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 50 ;
    - u_linebuf.u_ram0 fakeram_256x128 + FIXED ( 30000 16200 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 0 ) N ;
    - FILLER_1_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 270 ) FS ;
    - _000101_ INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_regs.value\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22680 8100 ) N ;
    - _000102_ AND2x2_ASAP7_75t_R + PLACED ( 35100 4050 ) FS ;
    - _000103_ BUFx2_ASAP7_75t_R + PLACED ( 48600 16200 ) N ;
    - hold104 BUFx2_ASAP7_75t_R + PLACED ( 59400 2970 ) FS ;
    - _000105_ NAND2x1_ASAP7_75t_SL + PLACED ( 81000 18900 ) N ;
    - u_regs.value\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 96120 1350 ) FS ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 8100 10800 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 8316 10800 ) N ;
    - spare_g01_inv_1 INVx2_ASAP7_75t_SL + FIXED ( 8532 10800 ) N ;
    - spare_g01_inv_2 INVx2_ASAP7_75t_SL + FIXED ( 8802 10800 ) N ;
    - spare_g01_buf BUFx4f_ASAP7_75t_SL + FIXED ( 9072 10800 ) N ;
    - spare_g01_dly_1 BUFx2_ASAP7_75t_R + FIXED ( 9558 10800 ) N ;
    - spare_g01_dly_2 BUFx2_ASAP7_75t_R + FIXED ( 9882 10800 ) N ;
    - spare_g01_nand2_1 NAND2x1_ASAP7_75t_SL + FIXED ( 10206 10800 ) N ;
    - spare_g01_nand2_2 NAND2x1_ASAP7_75t_SL + FIXED ( 10584 10800 ) N ;
    - spare_g01_nor2_1 NOR2x1_ASAP7_75t_SL + FIXED ( 10962 10800 ) N ;
    - spare_g01_nor2_2 NOR2x1_ASAP7_75t_SL + FIXED ( 11340 10800 ) N ;
    - spare_g01_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 11718 10800 ) N ;
    - spare_g01_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 12312 10800 ) N ;
    - spare_g01_nand3 NAND3x1_ASAP7_75t_L + FIXED ( 12906 10800 ) N ;
    - spare_g01_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 13554 10800 ) N ;
    - spare_g01_xnor2 XNOR2x2_ASAP7_75t_L + FIXED ( 8100 11070 ) FS ;
    - spare_g01_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 8748 11070 ) FS ;
    - spare_g01_sdfh_2 SDFHx1_ASAP7_75t_R + FIXED ( 10152 11070 ) FS ;
    - spare_g01_dffasr DFFASRHQNx1_ASAP7_75t_R + FIXED ( 11556 11070 ) FS ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_R + FIXED ( 70200 5400 ) N ;
    - spare_g02_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 70416 5400 ) N ;
    - spare_g02_inv_1 INVx2_ASAP7_75t_SL + FIXED ( 70632 5400 ) N ;
    - spare_g02_inv_2 INVx2_ASAP7_75t_SL + FIXED ( 70902 5400 ) N ;
    - spare_g02_buf BUFx4f_ASAP7_75t_SL + FIXED ( 71172 5400 ) N ;
    - spare_g02_dly_1 BUFx2_ASAP7_75t_R + FIXED ( 71658 5400 ) N ;
    - spare_g02_dly_2 BUFx2_ASAP7_75t_R + FIXED ( 71982 5400 ) N ;
    - spare_g02_nand2_1 NAND2x1_ASAP7_75t_SL + FIXED ( 72306 5400 ) N ;
    - spare_g02_nand2_2 NAND2x1_ASAP7_75t_SL + FIXED ( 72684 5400 ) N ;
    - spare_g02_nor2_1 NOR2x1_ASAP7_75t_SL + FIXED ( 73062 5400 ) N ;
    - spare_g02_nor2_2 NOR2x1_ASAP7_75t_SL + FIXED ( 73440 5400 ) N ;
    - spare_g02_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 73818 5400 ) N ;
    - spare_g02_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 74412 5400 ) N ;
    - spare_g02_nand3 NAND3x1_ASAP7_75t_L + FIXED ( 75006 5400 ) N ;
    - spare_g02_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 75654 5400 ) N ;
    - spare_g02_xnor2 XNOR2x2_ASAP7_75t_L + FIXED ( 70200 5670 ) FS ;
    - spare_g02_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 70848 5670 ) FS ;
    - spare_g02_sdfh_2 SDFHx1_ASAP7_75t_R + FIXED ( 72252 5670 ) FS ;
    - spare_g02_dffasr DFFASRHQNx1_ASAP7_75t_R + FIXED ( 73656 5670 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - n_1 ( _000103_ Y ) ( u_regs.value\[3\]$_DFF_P_ CLK ) ( u_regs.value\[4\]$_DFF_P_ CLK ) ( spare_g02_sdfh_1 CLK )
      + USE CLOCK
      + ROUTED M2 ( 48627 16335 ) ( * 8235 )
      NEW M3 ( 48627 8235 ) ( 22995 * )
      NEW M2 ( 48627 8235 ) VIA23 ;
    - clk ( PIN clk ) ( _000103_ A ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( _000101_ A ) + USE SIGNAL ;
    - n_2 ( _000101_ Y ) ( _000102_ A ) ( hold104 A ) ( spare_g02_nand2_1 A ) + USE SIGNAL ;
    - n_3 ( hold104 Y ) ( u_regs.value\[3\]$_DFF_P_ D ) ( _000105_ A ) + USE SIGNAL ;
    - n_4 ( u_regs.value\[3\]$_DFF_P_ QN ) ( u_regs.value\[4\]$_DFF_P_ SI ) ( u_regs.value\[4\]$_DFF_P_ D )
      ( _000105_ B ) ( spare_g02_nand2_1 B ) + USE SIGNAL ;
    - n_5 ( _000102_ Y ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( _000105_ Y ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_regs.value\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_regs.value\[4\]$_DFF_P_ QN ) + USE SIGNAL ;
    - spare_g01_lo ( spare_g01_tielo L )
      ( spare_g01_inv_1 A )
      ( spare_g01_inv_2 A )
      ( spare_g01_buf A )
      ( spare_g01_dly_1 A )
      ( spare_g01_dly_2 A )
      ( spare_g01_nand2_1 A )
      ( spare_g01_nand2_1 B )
      ( spare_g01_nand2_2 A )
      ( spare_g01_nand2_2 B )
      ( spare_g01_nor2_1 A )
      ( spare_g01_nor2_1 B )
      ( spare_g01_nor2_2 A )
      ( spare_g01_nor2_2 B )
      ( spare_g01_aoi22 A1 )
      ( spare_g01_aoi22 A2 )
      ( spare_g01_aoi22 B1 )
      ( spare_g01_aoi22 B2 )
      ( spare_g01_oai22 A1 )
      ( spare_g01_oai22 A2 )
      ( spare_g01_oai22 B1 )
      ( spare_g01_oai22 B2 )
      ( spare_g01_nand3 A )
      ( spare_g01_nand3 B )
      ( spare_g01_nand3 C )
      ( spare_g01_xor2 A )
      ( spare_g01_xor2 B )
      ( spare_g01_xnor2 A )
      ( spare_g01_xnor2 B )
      ( spare_g01_sdfh_1 CLK )
      ( spare_g01_sdfh_1 D )
      ( spare_g01_sdfh_1 SE )
      ( spare_g01_sdfh_1 SI )
      ( spare_g01_sdfh_2 CLK )
      ( spare_g01_sdfh_2 D )
      ( spare_g01_sdfh_2 SE )
      ( spare_g01_sdfh_2 SI )
      ( spare_g01_dffasr CLK )
      ( spare_g01_dffasr D )
      ( spare_g01_dffasr RESETN ) + USE SIGNAL ;
    - spare_g01_hi ( spare_g01_tiehi H )
      ( spare_g01_dffasr SETN ) + USE SIGNAL ;
    - spare_g02_lo ( spare_g02_tielo L )
      ( spare_g02_inv_2 A )
      ( spare_g02_buf A )
      ( spare_g02_dly_1 A )
      ( spare_g02_dly_2 A )
      ( spare_g02_nand2_2 A )
      ( spare_g02_nand2_2 B )
      ( spare_g02_nor2_1 A )
      ( spare_g02_nor2_1 B )
      ( spare_g02_nor2_2 A )
      ( spare_g02_nor2_2 B )
      ( spare_g02_aoi22 A1 )
      ( spare_g02_aoi22 A2 )
      ( spare_g02_aoi22 B1 )
      ( spare_g02_aoi22 B2 )
      ( spare_g02_oai22 A1 )
      ( spare_g02_oai22 A2 )
      ( spare_g02_oai22 B1 )
      ( spare_g02_oai22 B2 )
      ( spare_g02_nand3 A )
      ( spare_g02_nand3 B )
      ( spare_g02_nand3 C )
      ( spare_g02_xor2 A )
      ( spare_g02_xor2 B )
      ( spare_g02_xnor2 A )
      ( spare_g02_xnor2 B )
      ( spare_g02_sdfh_1 SE )
      ( spare_g02_sdfh_1 SI )
      ( spare_g02_sdfh_2 CLK )
      ( spare_g02_sdfh_2 D )
      ( spare_g02_sdfh_2 SE )
      ( spare_g02_sdfh_2 SI )
      ( spare_g02_dffasr CLK )
      ( spare_g02_dffasr D )
      ( spare_g02_dffasr RESETN ) + USE SIGNAL ;
    - spare_g02_hi ( spare_g02_tiehi H )
      ( spare_g02_dffasr SETN ) + USE SIGNAL ;
    - eco_nand ( spare_g02_nand2_1 Y ) ( spare_g02_inv_1 A ) + USE SIGNAL ;
    - eco_and ( spare_g02_inv_1 Y ) ( spare_g02_sdfh_1 D ) + USE SIGNAL ;
    - eco_q_n ( spare_g02_sdfh_1 QN ) ( _000102_ B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.value\[3\]$_DFF_P_ SE )
      ( u_regs.value\[4\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
