# Revision C spare cell patch, written by eco/revc_patch.py from revision B's
# final layout of release 1.3. Pins not listed stay on their tie net.
# cell	function	spare	master	x_um	y_um	distance_um	pins
address_x_c	BUF	spare_c015_buf1	buf_4	1343.200	100.640	30.3	A=_005349_ X=revc_address_x_c
address_0e_n	NAND2	spare_c057_aoi0	a21oi_1	1353.320	38.080	20.5	A1=_005326_ A2=revc_address_x_c Y=revc_address_0e_n
read_0e_n	NOR2	spare_c057_nor0	nor2_1	1353.320	32.640	25.9	A=revc_address_0e_n B=_022923_ Y=revc_read_0e_unbuffered
read_0e	BUF	spare_c057_buf1	buf_4	1358.840	43.520	16.4	A=revc_read_0e_unbuffered X=revc_read_0e
rdata_next_0_n	AOI21	spare_c057_aoi1	a21oi_1	1368.040	40.800	32.5	A1=revc_read_0e A2=revc_count_0 B1=net4790 Y=revc_rdata_next_0_n
rdata_next_0	INV	spare_c057_inv0	inv_1	1354.700	43.520	19.1	A=revc_rdata_next_0_n Y=revc_rdata_next_0
rdata_next_1_n	AOI21	spare_c015_aoi1	a21oi_1	1341.360	100.640	62.9	A1=revc_read_0e A2=revc_count_1 B1=net4791 Y=revc_rdata_next_1_n
rdata_next_1	INV	spare_c057_nand0	nand2_1	1355.160	32.640	27.7	A=revc_rdata_next_1_n B=revc_rdata_next_1_n Y=revc_rdata_next_1
rdata_next_2_n	AOI21	spare_c015_aoi0	a21oi_1	1331.240	100.640	64.2	A1=revc_read_0e A2=revc_count_2 B1=net4789 Y=revc_rdata_next_2_n
rdata_next_2	INV	spare_c057_inv1	inv_4	1365.740	40.800	30.2	A=revc_rdata_next_2_n Y=revc_rdata_next_2
rdata_next_3_n	AOI21	spare_c058_aoi0	a21oi_1	1399.780	87.040	107.7	A1=revc_read_0e A2=revc_count_3 B1=net4792 Y=revc_rdata_next_3_n
rdata_next_3	INV	spare_c057_nand1	nand2_1	1363.900	32.640	36.5	A=revc_rdata_next_3_n B=revc_rdata_next_3_n Y=revc_rdata_next_3
rdata_next_4_n	AOI21	spare_c058_aoi1	a21oi_1	1405.300	92.480	118.7	A1=revc_read_0e A2=revc_count_4 B1=_022938_ Y=revc_rdata_next_4_n
rdata_next_4	INV	spare_c057_nor1	nor2_1	1365.740	32.640	38.3	A=revc_rdata_next_4_n B=revc_rdata_next_4_n Y=revc_rdata_next_4
rdata_next_5_n	AOI21	spare_c017_aoi0	a21oi_1	1460.960	108.800	190.7	A1=revc_read_0e A2=revc_count_5 B1=_029718_ Y=revc_rdata_next_5_n
rdata_next_5	INV	spare_c015_nand1	nand2_1	1339.520	89.760	50.2	A=revc_rdata_next_5_n B=revc_rdata_next_5_n Y=revc_rdata_next_5
rdata_next_6_n	AOI21	spare_c017_aoi1	a21oi_1	1474.300	106.080	201.3	A1=revc_read_0e A2=revc_count_6 B1=net4793 Y=revc_rdata_next_6_n
rdata_next_6	INV	spare_c015_nand0	nand2_1	1330.780	89.760	53.8	A=revc_rdata_next_6_n B=revc_rdata_next_6_n Y=revc_rdata_next_6
rdata_next_7_n	AOI21	spare_c001_aoi0	a21oi_1	1377.700	204.000	202.6	A1=revc_read_0e A2=revc_count_7 B1=_022925_ Y=revc_rdata_next_7_n
rdata_next_7	INV	spare_c015_nor0	nor2_1	1334.460	95.200	55.5	A=revc_rdata_next_7_n B=revc_rdata_next_7_n Y=revc_rdata_next_7
clip_sync_first	DFF	spare_c015_dff1	dfrtp_1	1344.120	84.320	45.0	D=revc_clip_toggle_far CLK=clknet_leaf_7_reg_clk RESET_B=net92 Q=revc_clip_sync_first
clip_sync	DFF	spare_c015_dff0	dfrtp_1	1334.920	81.600	56.9	D=revc_clip_sync_first CLK=clknet_leaf_6_reg_clk RESET_B=net92 Q=revc_clip_synced
clip_seen	DFF	spare_c058_dff1	dfrtp_1	1403.460	78.880	98.2	D=revc_clip_synced CLK=clknet_leaf_9_reg_clk RESET_B=net92 Q=revc_clip_seen
clip_change	XOR2	spare_c015_xor1	xor2_1	1336.300	95.200	41.9	A=revc_clip_synced B=revc_clip_seen X=revc_clip_change
count_0	DFF	spare_c057_dff0	dfrtp_1	1350.100	24.480	99.3	D=revc_count_next_0 CLK=clknet_leaf_8_reg_clk RESET_B=net92 Q=revc_count_0
count_1	DFF	spare_c001_dff0	dfrtp_1	1377.700	195.840	100.1	D=revc_count_next_1 CLK=clknet_leaf_10_reg_clk RESET_B=net92 Q=revc_count_1
count_2	DFF	spare_c001_dff1	dfrtp_1	1386.900	195.840	109.3	D=revc_count_next_2 CLK=clknet_leaf_10_reg_clk RESET_B=net92 Q=revc_count_2
count_3	DFF	spare_c058_dff0	dfrtp_1	1409.440	73.440	109.6	D=revc_count_next_3 CLK=clknet_leaf_9_reg_clk RESET_B=net92 Q=revc_count_3
count_4	DFF	spare_c057_dff1	dfrtp_1	1363.900	24.480	113.1	D=revc_count_next_4 CLK=clknet_leaf_8_reg_clk RESET_B=net92 Q=revc_count_4
count_5	DFF	spare_c016_dff0	dfrtp_1	1422.320	174.080	123.0	D=revc_count_next_5 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_count_5
count_6	DFF	spare_c016_dff1	dfrtp_1	1422.780	176.800	126.1	D=revc_count_next_6 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_count_6
count_7	DFF	spare_c017_dff0	dfrtp_1	1461.420	97.920	137.1	D=revc_count_next_7 CLK=clknet_leaf_13_reg_clk RESET_B=net92 Q=revc_count_7
pair_01_n	NAND2	spare_c058_nand0	nand2_1	1399.780	81.600	106.8	A=revc_count_0 B=revc_count_1 Y=revc_pair_01_n
pair_23_n	NAND2	spare_c001_nand1	nand2_1	1385.060	204.000	10.0	A=revc_count_2 B=revc_count_3 Y=revc_pair_23_n
pair_45_n	NAND2	spare_c058_nand1	nand2_1	1413.120	78.880	103.6	A=revc_count_4 B=revc_count_5 Y=revc_pair_45_n
pair_67_n	NAND2	spare_c016_nand0	nand2_1	1423.700	182.240	6.4	A=revc_count_6 B=revc_count_7 Y=revc_pair_67_n
low_full	NOR2	spare_c015_nor1	nor2_1	1348.720	89.760	35.0	A=revc_pair_01_n B=revc_pair_23_n Y=revc_low_full
high_full	NOR2	spare_c058_nor0	nor2_1	1405.300	81.600	97.3	A=revc_pair_45_n B=revc_pair_67_n Y=revc_high_full
not_full	NAND2	spare_c001_nand0	nand2_1	1379.540	204.000	110.1	A=revc_low_full B=revc_high_full Y=revc_not_full
step_0	MUX2	spare_c015_mux1	mux2_1	1342.280	89.760	41.4	A1=revc_not_full S=revc_clip_change X=revc_step_0
step_1	MUX2	spare_c001_mux0	mux2_1	1380.920	204.000	11.4	A1=revc_step_0 S=revc_count_0 X=revc_step_1
step_2	MUX2	spare_c001_mux1	mux2_1	1391.500	198.560	7.3	A0=revc_step_0 S=revc_pair_01_n X=revc_step_2
step_3	MUX2	spare_c058_mux0	mux2_1	1408.980	76.160	3.2	A1=revc_step_2 S=revc_count_2 X=revc_step_3
step_4	MUX2	spare_c057_mux1	mux2_1	1358.840	29.920	10.5	A1=revc_step_0 S=revc_low_full X=revc_step_4
step_5	MUX2	spare_c016_mux0	mux2_1	1414.500	176.800	10.5	A1=revc_step_4 S=revc_count_4 X=revc_step_5
step_6	MUX2	spare_c016_mux1	mux2_1	1430.600	182.240	13.3	A0=revc_step_4 S=revc_pair_45_n X=revc_step_6
step_7	MUX2	spare_c017_mux0	mux2_1	1461.880	103.360	5.9	A1=revc_step_6 S=revc_count_6 X=revc_step_7
count_next_0	XOR2	spare_c057_xor0	xor2_1	1352.400	35.360	13.2	A=revc_count_0 B=revc_step_0 X=revc_count_next_0
count_next_1	XOR2	spare_c001_xor0	xor2_1	1381.840	206.720	15.0	A=revc_count_1 B=revc_step_1 X=revc_count_next_1
count_next_2	XOR2	spare_c001_xor1	xor2_1	1386.440	204.000	8.6	A=revc_count_2 B=revc_step_2 X=revc_count_next_2
count_next_3	XOR2	spare_c058_xor1	xor2_1	1412.200	84.320	13.6	A=revc_count_3 B=revc_step_3 X=revc_count_next_3
count_next_4	XOR2	spare_c057_xor1	xor2_1	1367.120	38.080	16.8	A=revc_count_4 B=revc_step_4 X=revc_count_next_4
count_next_5	XOR2	spare_c016_xor0	xor2_1	1419.100	187.680	16.8	A=revc_count_5 B=revc_step_5 X=revc_count_next_5
count_next_6	XOR2	spare_c016_xor1	xor2_1	1426.000	187.680	14.1	A=revc_count_6 B=revc_step_6 X=revc_count_next_6
count_next_7	XOR2	spare_c017_xor0	xor2_1	1461.420	106.080	8.2	A=revc_count_7 B=revc_step_7 X=revc_count_next_7
clip_i_low_n	BUF	spare_c037_buf1	buf_4	2849.240	1460.640	120.2	A=_024257_ X=revc_clip_i_low_n
clip_i	NAND2	spare_c037_aoi0	a21oi_1	2842.800	1457.920	85.1	A1=_024262_ A2=revc_clip_i_low_n Y=revc_clip_i
clip_q_high_n	INV	spare_c037_inv0	inv_1	2846.020	1460.640	85.6	A=_024278_ Y=revc_clip_q_high_n
clip_q	NAND2	spare_c037_aoi1	a21oi_1	2846.940	1455.200	92.0	A1=revc_clip_q_high_n A2=_024275_ Y=revc_clip_q
no_clip	NOR2	spare_c037_nor0	nor2_1	2842.800	1452.480	90.5	A=revc_clip_i B=revc_clip_q Y=revc_no_clip
clip_event	MUX2	spare_c037_mux0	mux2_1	2838.660	1447.040	91.8	A0=_017637_ S=revc_no_clip X=revc_clip_event
clip_toggle_next	XOR2	spare_c037_xor0	xor2_1	2841.880	1455.200	86.9	A=revc_clip_toggle B=revc_clip_event X=revc_clip_toggle_next
clip_toggle	DFF	spare_c037_dff0	dfrtp_1	2844.180	1447.040	97.4	D=revc_clip_toggle_next CLK=clknet_leaf_34__000513_ RESET_B=net4376 Q=revc_clip_toggle
clip_repeater_0	BUF	spare_c036_buf1	buf_4	2826.240	1362.720	102.3	A=revc_clip_toggle X=revc_clip_toggle_1
clip_repeater_1	BUF	spare_c034_buf1	buf_4	2689.160	1433.440	140.4	A=revc_clip_toggle_1 X=revc_clip_toggle_2
clip_repeater_2	BUF	spare_c096_buf1	buf_4	2202.480	1224.000	301.2	A=revc_clip_toggle_2 X=revc_clip_toggle_3
clip_repeater_3	BUF	spare_c091_buf1	buf_4	2072.300	1243.040	277.5	A=revc_clip_toggle_3 X=revc_clip_toggle_4
clip_repeater_4	BUF	spare_c122_buf1	buf_4	1671.180	1536.800	135.6	A=revc_clip_toggle_4 X=revc_clip_toggle_5
clip_repeater_5	BUF	spare_c129_buf1	buf_4	1368.500	1289.280	224.5	A=revc_clip_toggle_5 X=revc_clip_toggle_6
clip_repeater_6	BUF	spare_c013_buf1	buf_4	1357.460	1093.440	164.8	A=revc_clip_toggle_6 X=revc_clip_toggle_7
clip_repeater_7	BUF	spare_c072_buf1	buf_4	1365.740	962.880	21.8	A=revc_clip_toggle_7 X=revc_clip_toggle_8
clip_repeater_8	BUF	spare_c012_buf1	buf_4	1295.360	862.240	229.7	A=revc_clip_toggle_8 X=revc_clip_toggle_9
clip_repeater_9	BUF	spare_c001_buf1	buf_4	1393.800	214.880	234.3	A=revc_clip_toggle_9 X=revc_clip_toggle_far
reconnect	-	u_registers.reg_rdata[0]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_0
reconnect	-	u_registers.reg_rdata[1]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_1
reconnect	-	u_registers.reg_rdata[2]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_2
reconnect	-	u_registers.reg_rdata[3]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_3
reconnect	-	u_registers.reg_rdata[4]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_4
reconnect	-	u_registers.reg_rdata[5]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_5
reconnect	-	u_registers.reg_rdata[6]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_6
reconnect	-	u_registers.reg_rdata[7]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_7
