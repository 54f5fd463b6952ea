# Revision C spare cell patch, written by eco/revc_patch.py from revision B's
# final layout of release 1.3. Pins not listed stay on their tie net.
# cell	function	spare	master	x_um	y_um	distance_um	pins
count_0	DFF	spare_c058_dff1	dfrtp_1	1403.460	78.880	26.7	D=revc_count_next_0 CLK=clknet_leaf_5_clk_tap_sw RESET_B=net4290 Q=revc_count_0
count_1	DFF	spare_c058_dff0	dfrtp_1	1409.440	73.440	31.3	D=revc_count_next_1 CLK=clknet_leaf_8_clk_tap_sw RESET_B=net4290 Q=revc_count_1
count_2	DFF	spare_c015_dff1	dfrtp_1	1344.120	84.320	44.9	D=revc_count_next_2 CLK=clknet_leaf_5_clk_tap_sw RESET_B=net4290 Q=revc_count_2
count_3	DFF	spare_c015_dff0	dfrtp_1	1334.920	81.600	51.4	D=revc_count_next_3 CLK=clknet_leaf_5_clk_tap_sw RESET_B=net4290 Q=revc_count_3
count_4	DFF	spare_c057_dff1	dfrtp_1	1363.900	24.480	67.3	D=revc_count_next_4 CLK=clknet_leaf_5_clk_tap_sw RESET_B=net4290 Q=revc_count_4
count_5	DFF	spare_c057_dff0	dfrtp_1	1350.100	24.480	81.1	D=revc_count_next_5 CLK=clknet_leaf_5_clk_tap_sw RESET_B=net4290 Q=revc_count_5
count_6	DFF	spare_c017_dff0	dfrtp_1	1461.420	97.920	103.7	D=revc_count_next_6 CLK=clknet_leaf_8_clk_tap_sw RESET_B=net4290 Q=revc_count_6
count_7	DFF	spare_c017_dff1	dfrtp_1	1470.620	97.920	112.9	D=revc_count_next_7 CLK=clknet_leaf_8_clk_tap_sw RESET_B=net4290 Q=revc_count_7
pair_01_n	NAND2	spare_c058_nand0	nand2_1	1399.780	81.600	25.7	A=revc_count_0 B=revc_count_1 Y=revc_pair_01_n
pair_23_n	NAND2	spare_c058_aoi0	a21oi_1	1399.780	87.040	31.2	A1=revc_count_2 A2=revc_count_3 Y=revc_pair_23_n
pair_45_n	NAND2	spare_c058_nand1	nand2_1	1413.120	78.880	36.3	A=revc_count_4 B=revc_count_5 Y=revc_pair_45_n
pair_67_n	NAND2	spare_c058_aoi1	a21oi_1	1405.300	92.480	42.1	A1=revc_count_6 A2=revc_count_7 Y=revc_pair_67_n
low_full	NOR2	spare_c058_nor0	nor2_1	1405.300	81.600	31.2	A=revc_pair_01_n B=revc_pair_23_n Y=revc_low_full
high_full	NOR2	spare_c058_nor1	nor2_1	1410.820	84.320	39.5	A=revc_pair_45_n B=revc_pair_67_n Y=revc_high_full
not_full	NAND2	spare_c057_aoi1	a21oi_1	1368.040	40.800	46.8	A1=revc_low_full A2=revc_high_full Y=revc_not_full
step_0	MUX2	spare_c058_mux0	mux2_1	1408.980	76.160	29.5	A1=revc_not_full S=revc_clipped_far X=revc_step_0
step_1	MUX2	spare_c058_mux1	mux2_1	1413.120	76.160	33.6	A1=revc_step_0 S=revc_count_0 X=revc_step_1
step_2	MUX2	spare_c015_mux1	mux2_1	1342.280	89.760	52.2	A0=revc_step_0 S=revc_pair_01_n X=revc_step_2
step_3	MUX2	spare_c057_mux1	mux2_1	1358.840	29.920	66.9	A1=revc_step_2 S=revc_count_2 X=revc_step_3
step_4	MUX2	spare_c015_mux0	mux2_1	1328.480	92.480	68.7	A1=revc_step_0 S=revc_low_full X=revc_step_4
step_5	MUX2	spare_c057_mux0	mux2_1	1351.940	27.200	76.5	A1=revc_step_4 S=revc_count_4 X=revc_step_5
step_6	MUX2	spare_c017_mux0	mux2_1	1461.880	103.360	109.6	A0=revc_step_4 S=revc_pair_45_n X=revc_step_6
step_7	MUX2	spare_c017_mux1	mux2_1	1469.700	100.640	114.7	A1=revc_step_6 S=revc_count_6 X=revc_step_7
count_next_0	XOR2	spare_c058_xor0	xor2_1	1401.620	87.040	33.0	A=revc_count_0 B=revc_step_0 X=revc_count_next_0
count_next_1	XOR2	spare_c058_xor1	xor2_1	1412.200	84.320	40.9	A=revc_count_1 B=revc_step_1 X=revc_count_next_1
count_next_2	XOR2	spare_c057_xor1	xor2_1	1367.120	38.080	50.5	A=revc_count_2 B=revc_step_2 X=revc_count_next_2
count_next_3	XOR2	spare_c015_xor1	xor2_1	1336.300	95.200	63.6	A=revc_count_3 B=revc_step_3 X=revc_count_next_3
count_next_4	XOR2	spare_c057_xor0	xor2_1	1352.400	35.360	67.9	A=revc_count_4 B=revc_step_4 X=revc_count_next_4
count_next_5	XOR2	spare_c015_xor0	xor2_1	1331.240	95.200	68.7	A=revc_count_5 B=revc_step_5 X=revc_count_next_5
count_next_6	XOR2	spare_c017_xor0	xor2_1	1461.420	106.080	111.8	A=revc_count_6 B=revc_step_6 X=revc_count_next_6
count_next_7	XOR2	spare_c017_xor1	xor2_1	1470.620	106.080	121.0	A=revc_count_7 B=revc_step_7 X=revc_count_next_7
snapshot_next_0	MUX2	spare_c001_mux0	mux2_1	1380.920	204.000	110.6	A0=revc_snapshot_0 A1=revc_count_0 S=net7410 X=revc_snapshot_next_0
snapshot_0	DFF	spare_c001_dff0	dfrtp_1	1377.700	195.840	99.2	D=revc_snapshot_next_0 CLK=clknet_leaf_4_clk_tap_sw RESET_B=spare_c001_hi Q=revc_snapshot_0
snapshot_next_1	MUX2	spare_c001_mux1	mux2_1	1391.500	198.560	115.7	A0=revc_snapshot_1 A1=revc_count_1 S=net7410 X=revc_snapshot_next_1
snapshot_1	DFF	spare_c001_dff1	dfrtp_1	1386.900	195.840	108.4	D=revc_snapshot_next_1 CLK=clknet_leaf_4_clk_tap_sw RESET_B=spare_c001_hi Q=revc_snapshot_1
snapshot_next_2	MUX2	spare_c016_mux0	mux2_1	1414.500	176.800	117.0	A0=revc_snapshot_2 A1=revc_count_2 S=net7410 X=revc_snapshot_next_2
snapshot_2	DFF	spare_c016_dff0	dfrtp_1	1422.320	174.080	122.1	D=revc_snapshot_next_2 CLK=clknet_leaf_6_clk_tap_sw RESET_B=spare_c016_hi Q=revc_snapshot_2
snapshot_next_3	MUX2	spare_c016_mux1	mux2_1	1430.600	182.240	138.5	A0=revc_snapshot_3 A1=revc_count_3 S=net7410 X=revc_snapshot_next_3
snapshot_3	DFF	spare_c016_dff1	dfrtp_1	1422.780	176.800	125.2	D=revc_snapshot_next_3 CLK=clknet_leaf_6_clk_tap_sw RESET_B=spare_c016_hi Q=revc_snapshot_3
snapshot_next_4	MUX2	spare_c018_mux0	mux2_1	1488.100	155.040	168.8	A0=revc_snapshot_4 A1=revc_count_4 S=net7410 X=revc_snapshot_next_4
snapshot_4	DFF	spare_c018_dff0	dfrtp_1	1492.240	155.040	172.9	D=revc_snapshot_next_4 CLK=clknet_leaf_10_clk_tap_sw RESET_B=spare_c018_hi Q=revc_snapshot_4
snapshot_next_5	MUX2	spare_c018_mux1	mux2_1	1503.280	160.480	189.4	A0=revc_snapshot_5 A1=revc_count_5 S=net7410 X=revc_snapshot_next_5
snapshot_5	DFF	spare_c018_dff1	dfrtp_1	1495.460	157.760	178.9	D=revc_snapshot_next_5 CLK=clknet_leaf_10_clk_tap_sw RESET_B=spare_c018_hi Q=revc_snapshot_5
snapshot_next_6	MUX2	spare_c021_mux0	mux2_1	1531.340	119.680	205.2	A0=revc_snapshot_6 A1=revc_count_6 S=net7410 X=revc_snapshot_next_6
snapshot_6	DFF	spare_c021_dff0	dfrtp_1	1529.500	116.960	206.1	D=revc_snapshot_next_6 CLK=clknet_leaf_10_clk_tap_sw RESET_B=spare_c021_hi Q=revc_snapshot_6
snapshot_next_7	MUX2	spare_c021_mux1	mux2_1	1538.700	116.960	215.3	A0=revc_snapshot_7 A1=revc_count_7 S=net7410 X=revc_snapshot_next_7
snapshot_7	DFF	spare_c021_dff1	dfrtp_1	1543.300	114.240	222.6	D=revc_snapshot_next_7 CLK=clknet_leaf_10_clk_tap_sw RESET_B=spare_c021_hi Q=revc_snapshot_7
status_next_0	MUX2	spare_c056_mux1	mux2_1	1144.480	19.040	309.9	A0=revc_status_0 A1=revc_snapshot_0 S=_005861_ X=revc_status_next_0
status_0	DFF	spare_c056_dff1	dfrtp_1	1138.960	16.320	318.2	D=revc_status_next_0 CLK=clknet_leaf_4_reg_clk RESET_B=net92 Q=revc_status_0
status_next_1	MUX2	spare_c056_mux0	mux2_1	1138.040	21.760	313.6	A0=revc_status_1 A1=revc_snapshot_1 S=_005861_ X=revc_status_next_1
status_1	DFF	spare_c020_dff0	dfrtp_1	1588.840	204.000	319.4	D=revc_status_next_1 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_status_1
status_next_2	MUX2	spare_c003_mux0	mux2_1	1598.500	198.560	323.6	A0=revc_status_2 A1=revc_snapshot_2 S=_005861_ X=revc_status_next_2
status_2	DFF	spare_c003_dff0	dfrtp_1	1599.420	195.840	321.8	D=revc_status_next_2 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_status_2
status_next_3	MUX2	spare_c020_mux0	mux2_1	1590.220	212.160	328.9	A0=revc_status_3 A1=revc_snapshot_3 S=_005861_ X=revc_status_next_3
status_3	DFF	spare_c056_dff0	dfrtp_1	1129.760	16.320	327.4	D=revc_status_next_3 CLK=clknet_leaf_4_reg_clk RESET_B=net92 Q=revc_status_3
status_next_4	MUX2	spare_c003_mux1	mux2_1	1606.780	198.560	331.9	A0=revc_status_4 A1=revc_snapshot_4 S=_005861_ X=revc_status_next_4
status_4	DFF	spare_c003_dff1	dfrtp_1	1608.620	195.840	331.0	D=revc_status_next_4 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_status_4
status_next_5	MUX2	spare_c080_mux0	mux2_1	1640.360	165.920	332.8	A0=revc_status_5 A1=revc_snapshot_5 S=_005861_ X=revc_status_next_5
status_5	DFF	spare_c020_dff1	dfrtp_1	1601.260	206.720	334.5	D=revc_status_next_5 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_status_5
status_next_6	MUX2	spare_c020_mux1	mux2_1	1600.340	209.440	336.3	A0=revc_status_6 A1=revc_snapshot_6 S=_005861_ X=revc_status_next_6
status_6	DFF	spare_c080_dff0	dfrtp_1	1639.900	171.360	337.8	D=revc_status_next_6 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_status_6
status_next_7	MUX2	spare_c080_mux1	mux2_1	1659.680	165.920	352.2	A0=revc_status_7 A1=revc_snapshot_7 S=_005861_ X=revc_status_next_7
status_7	DFF	spare_c080_dff1	dfrtp_1	1650.480	165.920	343.0	D=revc_status_next_7 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_status_7
address_0e_n	NAND2	spare_c057_aoi0	a21oi_1	1353.320	38.080	20.5	A1=_005326_ A2=_005349_ Y=revc_address_0e_n
read_0e	NOR2	spare_c057_nor0	nor2_1	1353.320	32.640	25.9	A=revc_address_0e_n B=_022923_ Y=revc_read_0e
rdata_next_0_n	AOI21	spare_c015_aoi1	a21oi_1	1341.360	100.640	62.9	A1=revc_read_0e A2=revc_status_0 B1=net4790 Y=revc_rdata_next_0_n
rdata_next_0	INV	spare_c057_inv0	inv_1	1354.700	43.520	19.1	A=revc_rdata_next_0_n Y=revc_rdata_next_0
rdata_next_1_n	AOI21	spare_c015_aoi0	a21oi_1	1331.240	100.640	64.2	A1=revc_read_0e A2=revc_status_1 B1=net4791 Y=revc_rdata_next_1_n
rdata_next_1	INV	spare_c057_nand0	nand2_1	1355.160	32.640	27.7	A=revc_rdata_next_1_n B=revc_rdata_next_1_n Y=revc_rdata_next_1
rdata_next_2_n	AOI21	spare_c017_aoi0	a21oi_1	1460.960	108.800	190.7	A1=revc_read_0e A2=revc_status_2 B1=net4789 Y=revc_rdata_next_2_n
rdata_next_2	INV	spare_c057_inv1	inv_4	1365.740	40.800	30.2	A=revc_rdata_next_2_n Y=revc_rdata_next_2
rdata_next_3_n	AOI21	spare_c017_aoi1	a21oi_1	1474.300	106.080	201.3	A1=revc_read_0e A2=revc_status_3 B1=net4792 Y=revc_rdata_next_3_n
rdata_next_3	INV	spare_c057_nand1	nand2_1	1363.900	32.640	36.5	A=revc_rdata_next_3_n B=revc_rdata_next_3_n Y=revc_rdata_next_3
rdata_next_4_n	AOI21	spare_c001_aoi0	a21oi_1	1377.700	204.000	202.6	A1=revc_read_0e A2=revc_status_4 B1=_022938_ Y=revc_rdata_next_4_n
rdata_next_4	INV	spare_c057_nor1	nor2_1	1365.740	32.640	38.3	A=revc_rdata_next_4_n B=revc_rdata_next_4_n Y=revc_rdata_next_4
rdata_next_5_n	AOI21	spare_c056_aoi1	a21oi_1	1143.560	29.920	205.6	A1=revc_read_0e A2=revc_status_5 B1=_029718_ Y=revc_rdata_next_5_n
rdata_next_5	INV	spare_c015_nand1	nand2_1	1339.520	89.760	50.2	A=revc_rdata_next_5_n B=revc_rdata_next_5_n Y=revc_rdata_next_5
rdata_next_6_n	AOI21	spare_c001_aoi1	a21oi_1	1386.440	206.720	214.1	A1=revc_read_0e A2=revc_status_6 B1=net4793 Y=revc_rdata_next_6_n
rdata_next_6	INV	spare_c015_nand0	nand2_1	1330.780	89.760	53.8	A=revc_rdata_next_6_n B=revc_rdata_next_6_n Y=revc_rdata_next_6
rdata_next_7_n	AOI21	spare_c056_aoi0	a21oi_1	1134.820	29.920	214.4	A1=revc_read_0e A2=revc_status_7 B1=_022925_ Y=revc_rdata_next_7_n
rdata_next_7	INV	spare_c015_nor0	nor2_1	1334.460	95.200	55.5	A=revc_rdata_next_7_n B=revc_rdata_next_7_n Y=revc_rdata_next_7
clip_i	NAND2	spare_c037_aoi0	a21oi_1	2842.800	1457.920	85.1	A1=_024262_ A2=_024257_ Y=revc_clip_i
clip_q_high_n	INV	spare_c037_inv0	inv_1	2846.020	1460.640	85.6	A=_024278_ Y=revc_clip_q_high_n
clip_q	NAND2	spare_c037_aoi1	a21oi_1	2846.940	1455.200	92.0	A1=revc_clip_q_high_n A2=_024275_ Y=revc_clip_q
no_clip	NOR2	spare_c037_nor0	nor2_1	2842.800	1452.480	90.5	A=revc_clip_i B=revc_clip_q Y=revc_no_clip
clip_event	MUX2	spare_c037_mux0	mux2_1	2838.660	1447.040	91.8	A0=_017637_ S=revc_no_clip X=revc_clip_event
clipped	DFF	spare_c037_dff0	dfrtp_1	2844.180	1447.040	97.4	D=revc_clip_event CLK=clknet_leaf_34__000513_ RESET_B=net4376 Q=revc_clipped
clipped_repeater_0	BUF	spare_c037_buf1	buf_4	2849.240	1460.640	18.7	A=revc_clipped X=revc_clipped_1
clipped_repeater_1	BUF	spare_c091_buf1	buf_4	2072.300	1243.040	267.0	A=revc_clipped_1 X=revc_clipped_2
clipped_repeater_2	BUF	spare_c129_buf1	buf_4	1368.500	1289.280	215.7	A=revc_clipped_2 X=revc_clipped_3
clipped_repeater_3	BUF	spare_c002_buf1	buf_4	1452.220	821.440	109.1	A=revc_clipped_3 X=revc_clipped_far
reconnect	-	u_registers.reg_rdata[0]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_0
reconnect	-	u_registers.reg_rdata[1]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_1
reconnect	-	u_registers.reg_rdata[2]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_2
reconnect	-	u_registers.reg_rdata[3]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_3
reconnect	-	u_registers.reg_rdata[4]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_4
reconnect	-	u_registers.reg_rdata[5]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_5
reconnect	-	u_registers.reg_rdata[6]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_6
reconnect	-	u_registers.reg_rdata[7]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_7
