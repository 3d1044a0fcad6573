instance	master	function	pin	old_net	new_net	note
spare_g11_nand3	NAND3x1_ASAP7_75t_L	address high: !(in_map & a6 & !a7)	A	spare_g11_lo	_049134_	-
spare_g11_nand3	NAND3x1_ASAP7_75t_L	address high: !(in_map & a6 & !a7)	B	spare_g11_lo	_048432_	-
spare_g11_nand3	NAND3x1_ASAP7_75t_L	address high: !(in_map & a6 & !a7)	C	spare_g11_lo	_017109_	-
spare_g11_nand3	NAND3x1_ASAP7_75t_L	address high: !(in_map & a6 & !a7)	Y	-	revision_high_n	-
spare_g11_nor2_1	NOR2x1_ASAP7_75t_SL	address middle: !a5 & !a4	A	spare_g11_lo	_048428_	-
spare_g11_nor2_1	NOR2x1_ASAP7_75t_SL	address middle: !a5 & !a4	B	spare_g11_lo	_048430_	-
spare_g11_nor2_1	NOR2x1_ASAP7_75t_SL	address middle: !a5 & !a4	Y	-	revision_middle	-
spare_g11_nand2_1	NAND2x1_ASAP7_75t_SL	address low, inverted: !(a3 & !a2)	A	spare_g11_lo	_048426_	-
spare_g11_nand2_1	NAND2x1_ASAP7_75t_SL	address low, inverted: !(a3 & !a2)	B	spare_g11_lo	_017104_	-
spare_g11_nand2_1	NAND2x1_ASAP7_75t_SL	address low, inverted: !(a3 & !a2)	Y	-	revision_low_n	-
spare_g11_inv_1	INVx2_ASAP7_75t_SL	address low: a3 & !a2	A	spare_g11_lo	revision_low_n	-
spare_g11_inv_1	INVx2_ASAP7_75t_SL	address low: a3 & !a2	Y	-	revision_low	-
spare_g11_nand2_2	NAND2x1_ASAP7_75t_SL	address middle and low, inverted: !(!a5 & !a4 & a3 & !a2)	A	spare_g11_lo	revision_middle	-
spare_g11_nand2_2	NAND2x1_ASAP7_75t_SL	address middle and low, inverted: !(!a5 & !a4 & a3 & !a2)	B	spare_g11_lo	revision_low	-
spare_g11_nand2_2	NAND2x1_ASAP7_75t_SL	address middle and low, inverted: !(!a5 & !a4 & a3 & !a2)	Y	-	revision_bits_n	-
spare_g11_nor2_2	NOR2x1_ASAP7_75t_SL	REVISION select: in_map & address[7:2] == 0x12	A	spare_g11_lo	revision_high_n	-
spare_g11_nor2_2	NOR2x1_ASAP7_75t_SL	REVISION select: in_map & address[7:2] == 0x12	B	spare_g11_lo	revision_bits_n	-
spare_g11_nor2_2	NOR2x1_ASAP7_75t_SL	REVISION select: in_map & address[7:2] == 0x12	Y	-	revision_select_d	-
spare_g16_sdfh_1	SDFHx1_ASAP7_75t_R	register select_revision, QN = !select_revision	CLK	spare_g16_lo	clknet_leaf_28__020308_	added by the metal-only change; scan enable and scan input stay tied, so the flop is on no chain
spare_g16_sdfh_1	SDFHx1_ASAP7_75t_R	register select_revision, QN = !select_revision	D	spare_g16_lo	revision_select_d	added by the metal-only change; scan enable and scan input stay tied, so the flop is on no chain
spare_g16_sdfh_1	SDFHx1_ASAP7_75t_R	register select_revision, QN = !select_revision	SE	spare_g16_lo	spare_g16_lo	added by the metal-only change; scan enable and scan input stay tied, so the flop is on no chain
spare_g16_sdfh_1	SDFHx1_ASAP7_75t_R	register select_revision, QN = !select_revision	SI	spare_g16_lo	spare_g16_lo	added by the metal-only change; scan enable and scan input stay tied, so the flop is on no chain
spare_g16_sdfh_1	SDFHx1_ASAP7_75t_R	register select_revision, QN = !select_revision	QN	-	revision_select_n	added by the metal-only change; scan enable and scan input stay tied, so the flop is on no chain
spare_g16_inv_1	INVx2_ASAP7_75t_SL	read data bit 2 term, inverted	A	spare_g16_lo	_022052_	-
spare_g16_inv_1	INVx2_ASAP7_75t_SL	read data bit 2 term, inverted	Y	-	revision_rest_2_n	-
spare_g16_nand2_1	NAND2x1_ASAP7_75t_SL	read data bit 2 term | select_revision	A	spare_g16_lo	revision_rest_2_n	-
spare_g16_nand2_1	NAND2x1_ASAP7_75t_SL	read data bit 2 term | select_revision	B	spare_g16_lo	revision_select_n	-
spare_g16_nand2_1	NAND2x1_ASAP7_75t_SL	read data bit 2 term | select_revision	Y	-	revision_read_2	-
spare_g16_inv_2	INVx2_ASAP7_75t_SL	read data bit 8 term, inverted	A	spare_g16_lo	_022174_	-
spare_g16_inv_2	INVx2_ASAP7_75t_SL	read data bit 8 term, inverted	Y	-	revision_rest_8_n	-
spare_g16_nand2_2	NAND2x1_ASAP7_75t_SL	read data bit 8 term | select_revision	A	spare_g16_lo	revision_rest_8_n	-
spare_g16_nand2_2	NAND2x1_ASAP7_75t_SL	read data bit 8 term | select_revision	B	spare_g16_lo	revision_select_n	-
spare_g16_nand2_2	NAND2x1_ASAP7_75t_SL	read data bit 8 term | select_revision	Y	-	revision_read_8	-
_051968_	OR5x1_ASAP7_75t_R	-	E	_022052_	revision_read_2	read data bit 2 takes the REVISION term
_052090_	OR4x1_ASAP7_75t_R	-	D	_022174_	revision_read_8	read data bit 8 takes the REVISION term
