----------------------------------------------------------------------------
revision_c.patch : revision C of release 1.4 on mended revision B
----------------------------------------------------------------------------

Applied by scripts/releases.mk to a clone of commit 60f4fe9 (release 1.4).
It mends the chip FIFO and the apply copy in revision C's RTL as
revisions_ab.patch does in B's, builds C's base from B's commit with that
patch, and holds the metal patch table that eco/revc_patch.py writes for
the mended B (make revc-patch). Written as the difference of those files
against that commit.

diff --git a/eco/revc.mk b/eco/revc.mk
index 89752b4..d68af30 100644
--- a/eco/revc.mk
+++ b/eco/revc.mk
@@ -11,18 +11,20 @@ BASE_SRC     = build/base/src
 BASE_FLOW    = $(BASE_SRC)/build/flow
 BASE_THREADS = 8
 
-# Revision B's final DEF of the release 1.3 run (runs/release_1_3.rst)
-BASE_DEF_SHA256 = 1c841d1be14c1d85cb5dab8b8856bed713789c1459202abdd79142cd04d9ed54
+# Revision B's RTL with the chip FIFO and apply copy mended, and its final DEF
+BASE_PATCH      = eco/revisions_ab.patch
+BASE_DEF_SHA256 = 345f215bdc8852c1c62996aac543900ac4d9df459477fc99f3ad5210c2dee340
 
 .PHONY: base base-views
 base: $(BASE_SRC)/Makefile
 	$(MAKE) -C $(BASE_SRC) revb LAYOUT_THREADS=$(BASE_THREADS)
 	echo "$(BASE_DEF_SHA256)  $(BASE_FLOW)/revb/$(DESIGN).def" | sha256sum --check
 
-$(BASE_SRC)/Makefile:
+$(BASE_SRC)/Makefile: $(BASE_PATCH)
 	rm -rf $(BASE_SRC)
 	mkdir -p $(BASE_SRC)
 	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
+	patch -p1 --quiet --no-backup-if-mismatch -d $(BASE_SRC) < $(BASE_PATCH)
 
 # Views of revisions A and B as release 1.3 writes them
 base-views: base
diff --git a/eco/revc_patch.tsv b/eco/revc_patch.tsv
index ab0181b..f19a193 100644
--- a/eco/revc_patch.tsv
+++ b/eco/revc_patch.tsv
@@ -1,72 +1,67 @@
 # Revision C spare cell patch, written by eco/revc_patch.py from revision B's
 # final layout of release 1.3. Pins not listed stay on their tie net.
 # cell	function	spare	master	x_um	y_um	distance_um	pins
-clip_i_low	NOR2	spare_c037_nor0	nor2_1	2842.800	1452.480	87.0	A=_024259_ B=_024261_ Y=revc_clip_i_low
-clip_i_n	NOR2	spare_c037_nor1	nor2_1	2850.160	1452.480	94.4	A=revc_clip_i_low B=_024263_ Y=revc_clip_i_n
-clip_q_high_n	INV	spare_c037_inv0	inv_1	2846.020	1460.640	82.1	A=_024278_ Y=revc_clip_q_high_n
-clip_q	NAND2	spare_c037_aoi0	a21oi_1	2842.800	1457.920	81.6	A1=revc_clip_q_high_n A2=_024275_ Y=revc_clip_q
-clip_i_event	MUX2	spare_c037_mux1	mux2_1	2853.380	1447.040	103.1	A0=_017637_ S=revc_clip_i_n X=revc_clip_i_event
-clip_event	MUX2	spare_c037_mux0	mux2_1	2838.660	1447.040	88.3	A0=revc_clip_i_event A1=_017637_ S=revc_clip_q X=revc_clip_event
-clip_toggle_next	XOR2	spare_c037_xor0	xor2_1	2841.880	1455.200	83.4	A=revc_clip_toggle B=revc_clip_event X=revc_clip_toggle_next
-clip_toggle	DFF	spare_c037_dff0	dfrtp_1	2844.180	1447.040	93.9	D=revc_clip_toggle_next CLK=clknet_leaf_34__000513_ RESET_B=net4376 Q=revc_clip_toggle
-clip_sync_first	DFF	spare_c058_dff0	dfrtp_1	1409.440	73.440	109.6	D=revc_clip_toggle_far CLK=clknet_leaf_9_reg_clk RESET_B=net92 Q=revc_clip_sync_first
-clip_sync	DFF	spare_c017_dff0	dfrtp_1	1461.420	97.920	137.1	D=revc_clip_sync_first CLK=clknet_leaf_13_reg_clk RESET_B=net92 Q=revc_clip_synced
-clip_seen	DFF	spare_c018_dff1	dfrtp_1	1495.460	157.760	179.8	D=revc_clip_synced CLK=clknet_leaf_13_reg_clk RESET_B=net92 Q=revc_clip_seen
-clip_change	XOR2	spare_c021_xor1	xor2_1	1536.400	127.840	190.8	A=revc_clip_synced B=revc_clip_seen X=revc_clip_change
-count_0	DFF	spare_c021_dff0	dfrtp_1	1529.500	116.960	186.2	D=revc_count_next_0 CLK=clknet_leaf_13_reg_clk RESET_B=net92 Q=revc_count_0
-count_1	DFF	spare_c017_dff1	dfrtp_1	1470.620	97.920	146.3	D=revc_count_next_1 CLK=clknet_leaf_13_reg_clk RESET_B=net92 Q=revc_count_1
-count_2	DFF	spare_c016_dff1	dfrtp_1	1422.780	176.800	126.1	D=revc_count_next_2 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_count_2
-count_3	DFF	spare_c018_dff0	dfrtp_1	1492.240	155.040	173.8	D=revc_count_next_3 CLK=clknet_leaf_13_reg_clk RESET_B=net92 Q=revc_count_3
-count_4	DFF	spare_c016_dff0	dfrtp_1	1422.320	174.080	123.0	D=revc_count_next_4 CLK=clknet_leaf_11_reg_clk RESET_B=net92 Q=revc_count_4
-count_5	DFF	spare_c058_dff1	dfrtp_1	1403.460	78.880	98.2	D=revc_count_next_5 CLK=clknet_leaf_9_reg_clk RESET_B=net92 Q=revc_count_5
-count_6	DFF	spare_c001_dff0	dfrtp_1	1377.700	195.840	100.1	D=revc_count_next_6 CLK=clknet_leaf_10_reg_clk RESET_B=net92 Q=revc_count_6
-count_7	DFF	spare_c015_dff1	dfrtp_1	1344.120	84.320	45.0	D=revc_count_next_7 CLK=clknet_leaf_7_reg_clk RESET_B=net92 Q=revc_count_7
-pair_01_n	NAND2	spare_c017_nand1	nand2_1	1460.500	103.360	130.8	A=revc_count_0 B=revc_count_1 Y=revc_pair_01_n
-pair_23_n	NAND2	spare_c018_nand0	nand2_1	1491.780	163.200	181.5	A=revc_count_2 B=revc_count_3 Y=revc_pair_23_n
-pair_45_n	NAND2	spare_c058_nand1	nand2_1	1413.120	78.880	107.9	A=revc_count_4 B=revc_count_5 Y=revc_pair_45_n
-pair_67_n	NAND2	spare_c015_nand0	nand2_1	1330.780	89.760	52.9	A=revc_count_6 B=revc_count_7 Y=revc_pair_67_n
-low_full	NOR2	spare_c017_nor1	nor2_1	1476.600	106.080	144.2	A=revc_pair_01_n B=revc_pair_23_n Y=revc_low_full
-high_full	NOR2	spare_c058_nor1	nor2_1	1410.820	84.320	100.1	A=revc_pair_45_n B=revc_pair_67_n Y=revc_high_full
-not_full	NAND2	spare_c017_nand0	nand2_1	1460.960	100.640	134.0	A=revc_low_full B=revc_high_full Y=revc_not_full
-step_0	MUX2	spare_c021_mux1	mux2_1	1538.700	116.960	195.4	A1=revc_not_full S=revc_clip_change X=revc_step_0
-step_1	MUX2	spare_c021_mux0	mux2_1	1531.340	119.680	185.3	A1=revc_step_0 S=revc_count_0 X=revc_step_1
-step_2	MUX2	spare_c018_mux1	mux2_1	1503.280	160.480	190.3	A0=revc_step_0 S=revc_pair_01_n X=revc_step_2
-step_3	MUX2	spare_c018_mux0	mux2_1	1488.100	155.040	169.7	A1=revc_step_2 S=revc_count_2 X=revc_step_3
-step_4	MUX2	spare_c017_mux1	mux2_1	1469.700	100.640	142.7	A1=revc_step_0 S=revc_low_full X=revc_step_4
-step_5	MUX2	spare_c016_mux1	mux2_1	1430.600	182.240	139.4	A1=revc_step_4 S=revc_count_4 X=revc_step_5
-step_6	MUX2	spare_c001_mux1	mux2_1	1391.500	198.560	116.6	A0=revc_step_4 S=revc_pair_45_n X=revc_step_6
-step_7	MUX2	spare_c015_mux1	mux2_1	1342.280	89.760	41.4	A1=revc_step_6 S=revc_count_6 X=revc_step_7
-count_next_0	XOR2	spare_c021_xor0	xor2_1	1533.180	127.840	187.6	A=revc_count_0 B=revc_step_0 X=revc_count_next_0
-count_next_1	XOR2	spare_c017_xor1	xor2_1	1470.620	106.080	138.2	A=revc_count_1 B=revc_step_1 X=revc_count_next_1
-count_next_2	XOR2	spare_c016_xor0	xor2_1	1419.100	187.680	133.3	A=revc_count_2 B=revc_step_2 X=revc_count_next_2
-count_next_3	XOR2	spare_c018_xor0	xor2_1	1491.780	168.640	187.0	A=revc_count_3 B=revc_step_3 X=revc_count_next_3
-count_next_4	XOR2	spare_c016_xor1	xor2_1	1426.000	187.680	140.2	A=revc_count_4 B=revc_step_4 X=revc_count_next_4
-count_next_5	XOR2	spare_c058_xor1	xor2_1	1412.200	84.320	101.5	A=revc_count_5 B=revc_step_5 X=revc_count_next_5
-count_next_6	XOR2	spare_c001_xor1	xor2_1	1386.440	204.000	117.0	A=revc_count_6 B=revc_step_6 X=revc_count_next_6
-count_next_7	XOR2	spare_c015_xor0	xor2_1	1331.240	95.200	47.0	A=revc_count_7 B=revc_step_7 X=revc_count_next_7
-address_x_c	BUF	spare_c015_buf1	buf_4	1343.200	100.640	64.7	A=_005349_ X=revc_address_x_c
-address_0e_n	NAND2	spare_c015_nand1	nand2_1	1339.520	89.760	50.2	A=_005326_ B=revc_address_x_c Y=revc_address_0e_n
-read_0e_n	NOR2	spare_c001_nor0	nor2_1	1378.160	201.280	200.3	A=revc_address_0e_n B=_022923_ Y=revc_read_0e_unbuffered
-read_0e	BUF	spare_c001_buf1	buf_4	1393.800	214.880	229.6	A=revc_read_0e_unbuffered X=revc_read_0e
-rdata_next_0	MUX2	spare_c017_mux0	mux2_1	1461.880	103.360	186.1	A0=net4790 A1=revc_count_0 S=revc_read_0e X=revc_rdata_next_0
-rdata_next_1	MUX2	spare_c058_mux1	mux2_1	1413.120	76.160	110.2	A0=net4791 A1=revc_count_1 S=revc_read_0e X=revc_rdata_next_1
-rdata_next_2	MUX2	spare_c016_mux0	mux2_1	1414.500	176.800	212.2	A0=net4789 A1=revc_count_2 S=revc_read_0e X=revc_rdata_next_2
-rdata_next_3	MUX2	spare_c001_mux0	mux2_1	1380.920	204.000	205.8	A0=net4792 A1=revc_count_3 S=revc_read_0e X=revc_rdata_next_3
-rdata_next_4	MUX2	spare_c058_mux0	mux2_1	1408.980	76.160	106.0	A0=_022938_ A1=revc_count_4 S=revc_read_0e X=revc_rdata_next_4
-rdata_next_5	MUX2	spare_c057_mux1	mux2_1	1358.840	29.920	34.1	A0=_029718_ A1=revc_count_5 S=revc_read_0e X=revc_rdata_next_5
-rdata_next_6	MUX2	spare_c015_mux0	mux2_1	1328.480	92.480	58.8	A0=net4793 A1=revc_count_6 S=revc_read_0e X=revc_rdata_next_6
-rdata_next_7	MUX2	spare_c057_mux0	mux2_1	1351.940	27.200	30.0	A0=_022925_ A1=revc_count_7 S=revc_read_0e X=revc_rdata_next_7
-clip_repeater_0	BUF	spare_c037_buf1	buf_4	2849.240	1460.640	20.0	A=revc_clip_toggle X=revc_clip_toggle_1
-clip_repeater_1	BUF	spare_c034_buf1	buf_4	2689.160	1433.440	190.0	A=revc_clip_toggle_1 X=revc_clip_toggle_2
-clip_repeater_2	BUF	spare_c108_buf1	buf_4	2513.900	1343.680	260.0	A=revc_clip_toggle_2 X=revc_clip_toggle_3
-clip_repeater_3	BUF	spare_c104_buf1	buf_4	2418.220	1224.000	220.0	A=revc_clip_toggle_3 X=revc_clip_toggle_4
-clip_repeater_4	BUF	spare_c096_buf1	buf_4	2202.480	1224.000	210.0	A=revc_clip_toggle_4 X=revc_clip_toggle_5
-clip_repeater_5	BUF	spare_c093_buf1	buf_4	2118.760	1098.880	220.0	A=revc_clip_toggle_5 X=revc_clip_toggle_6
-clip_repeater_6	BUF	spare_c088_buf1	buf_4	1942.580	1049.920	220.0	A=revc_clip_toggle_6 X=revc_clip_toggle_7
-clip_repeater_7	BUF	spare_c028_buf1	buf_4	1762.260	971.040	250.0	A=revc_clip_toggle_7 X=revc_clip_toggle_8
-clip_repeater_8	BUF	spare_c076_buf1	buf_4	1644.040	851.360	240.0	A=revc_clip_toggle_8 X=revc_clip_toggle_9
-clip_repeater_9	BUF	spare_c003_buf1	buf_4	1612.760	212.160	670.0	A=revc_clip_toggle_9 X=revc_clip_toggle_10
-clip_repeater_10	BUF	spare_c018_buf1	buf_4	1504.660	171.360	150.0	A=revc_clip_toggle_10 X=revc_clip_toggle_far
+clip_i_low	NOR2	spare_c097_nor0	nor2_1	2227.320	813.280	221.2	A=_024259_ B=_024261_ Y=revc_clip_i_low
+clip_i_n	NOR2	spare_c097_nor1	nor2_1	2239.740	813.280	233.6	A=revc_clip_i_low B=_024263_ Y=revc_clip_i_n
+clip_q_high_n	INV	spare_c097_inv0	inv_1	2229.160	821.440	214.9	A=_024278_ Y=revc_clip_q_high_n
+clip_q	NAND2	spare_c097_aoi0	a21oi_1	2227.320	821.440	213.0	A1=revc_clip_q_high_n A2=_024275_ Y=revc_clip_q
+clip_i_event	MUX2	spare_c097_mux1	mux2_1	2242.500	807.840	241.8	A0=_017637_ S=revc_clip_i_n X=revc_clip_i_event
+clip_event	MUX2	spare_c097_mux0	mux2_1	2231.920	813.280	225.8	A0=revc_clip_i_event A1=_017637_ S=revc_clip_q X=revc_clip_event
+clip_toggle_next	XOR2	spare_c097_xor0	xor2_1	2236.980	810.560	233.6	A=revc_clip_toggle B=revc_clip_event X=revc_clip_toggle_next
+clip_toggle	DFF	spare_c097_dff1	dfrtp_1	2247.100	802.400	251.9	D=revc_clip_toggle_next CLK=clknet_leaf_5__000513_ RESET_B=net440 Q=revc_clip_toggle
+clip_sync_first	DFF	spare_c015_dff0	dfrtp_1	1381.840	65.280	41.0	D=revc_clip_toggle_far CLK=clknet_leaf_4_reg_clk RESET_B=net3254 Q=revc_clip_sync_first
+clip_sync	DFF	spare_c015_dff1	dfrtp_1	1391.040	65.280	31.8	D=revc_clip_sync_first CLK=clknet_leaf_4_reg_clk RESET_B=net3254 Q=revc_clip_synced
+clip_seen	DFF	spare_c017_dff1	dfrtp_1	1474.300	84.320	70.5	D=revc_clip_synced CLK=clknet_leaf_5_reg_clk RESET_B=net3254 Q=revc_clip_seen
+clip_change	XOR2	spare_c017_xor1	xor2_1	1470.160	95.200	77.3	A=revc_clip_synced B=revc_clip_seen X=revc_clip_change
+count_0	DFF	spare_c058_dff1	dfrtp_1	1392.880	89.760	35.8	D=revc_count_next_0 CLK=clknet_leaf_3_reg_clk RESET_B=net3254 Q=revc_count_0
+count_1	DFF	spare_c058_dff0	dfrtp_1	1380.460	81.600	40.1	D=revc_count_next_1 CLK=clknet_leaf_3_reg_clk RESET_B=net3254 Q=revc_count_1
+count_2	DFF	spare_c002_dff0	dfrtp_1	1530.420	125.120	167.5	D=revc_count_next_2 CLK=clknet_leaf_7_reg_clk RESET_B=net3254 Q=revc_count_2
+count_3	DFF	spare_c018_dff1	dfrtp_1	1473.840	146.880	132.6	D=revc_count_next_3 CLK=clknet_leaf_7_reg_clk RESET_B=net3254 Q=revc_count_3
+count_4	DFF	spare_c018_dff0	dfrtp_1	1464.640	146.880	123.4	D=revc_count_next_4 CLK=clknet_leaf_7_reg_clk RESET_B=net3254 Q=revc_count_4
+count_5	DFF	spare_c017_dff0	dfrtp_1	1460.500	81.600	54.0	D=revc_count_next_5 CLK=clknet_leaf_5_reg_clk RESET_B=net3254 Q=revc_count_5
+count_6	DFF	spare_c057_dff1	dfrtp_1	1368.040	165.920	136.8	D=revc_count_next_6 CLK=clknet_leaf_8_reg_clk RESET_B=net3254 Q=revc_count_6
+count_7	DFF	spare_c016_dff0	dfrtp_1	1421.860	250.240	184.0	D=revc_count_next_7 CLK=clknet_leaf_9_reg_clk RESET_B=net3254 Q=revc_count_7
+pair_01_n	NAND2	spare_c017_nand1	nand2_1	1465.560	87.040	64.5	A=revc_count_0 B=revc_count_1 Y=revc_pair_01_n
+pair_23_n	NAND2	spare_c002_aoi0	a21oi_1	1539.160	136.000	187.1	A1=revc_count_2 A2=revc_count_3 Y=revc_pair_23_n
+pair_45_n	NAND2	spare_c018_nand0	nand2_1	1462.800	152.320	127.0	A=revc_count_4 B=revc_count_5 Y=revc_pair_45_n
+pair_67_n	NAND2	spare_c016_nand0	nand2_1	1416.340	250.240	178.5	A=revc_count_6 B=revc_count_7 Y=revc_pair_67_n
+low_full	NOR2	spare_c002_nor0	nor2_1	1532.260	136.000	180.2	A=revc_pair_01_n B=revc_pair_23_n Y=revc_low_full
+high_full	NOR2	spare_c018_nor1	nor2_1	1471.080	155.040	138.0	A=revc_pair_45_n B=revc_pair_67_n Y=revc_high_full
+not_full	NAND2	spare_c002_nand0	nand2_1	1536.400	130.560	178.9	A=revc_low_full B=revc_high_full Y=revc_not_full
+step_0	MUX2	spare_c017_mux1	mux2_1	1469.240	89.760	70.9	A1=revc_not_full S=revc_clip_change X=revc_step_0
+step_1	MUX2	spare_c058_mux1	mux2_1	1396.560	87.040	29.4	A1=revc_step_0 S=revc_count_0 X=revc_step_1
+step_2	MUX2	spare_c002_mux1	mux2_1	1546.520	127.840	186.3	A0=revc_step_0 S=revc_pair_01_n X=revc_step_2
+step_3	MUX2	spare_c020_mux0	mux2_1	1601.260	190.400	303.6	A1=revc_step_2 S=revc_count_2 X=revc_step_3
+step_4	MUX2	spare_c002_mux0	mux2_1	1532.260	130.560	174.7	A1=revc_step_0 S=revc_low_full X=revc_step_4
+step_5	MUX2	spare_c018_mux1	mux2_1	1477.520	152.320	141.8	A1=revc_step_4 S=revc_count_4 X=revc_step_5
+step_6	MUX2	spare_c016_mux1	mux2_1	1433.360	250.240	195.5	A0=revc_step_4 S=revc_pair_45_n X=revc_step_6
+step_7	MUX2	spare_c016_mux0	mux2_1	1417.720	250.240	179.9	A1=revc_step_6 S=revc_count_6 X=revc_step_7
+count_next_0	XOR2	spare_c058_xor1	xor2_1	1392.880	97.920	44.0	A=revc_count_0 B=revc_step_0 X=revc_count_next_0
+count_next_1	XOR2	spare_c015_xor0	xor2_1	1377.700	76.160	37.4	A=revc_count_1 B=revc_step_1 X=revc_count_next_1
+count_next_2	XOR2	spare_c002_xor1	xor2_1	1545.140	136.000	193.1	A=revc_count_2 B=revc_step_2 X=revc_count_next_2
+count_next_3	XOR2	spare_c018_xor0	xor2_1	1460.500	157.760	130.2	A=revc_count_3 B=revc_step_3 X=revc_count_next_3
+count_next_4	XOR2	spare_c018_xor1	xor2_1	1466.480	155.040	133.4	A=revc_count_4 B=revc_step_4 X=revc_count_next_4
+count_next_5	XOR2	spare_c017_xor0	xor2_1	1465.560	95.200	72.7	A=revc_count_5 B=revc_step_5 X=revc_count_next_5
+count_next_6	XOR2	spare_c057_xor1	xor2_1	1366.200	176.800	149.5	A=revc_count_6 B=revc_step_6 X=revc_count_next_6
+count_next_7	XOR2	spare_c016_xor0	xor2_1	1412.200	255.680	182.4	A=revc_count_7 B=revc_step_7 X=revc_count_next_7
+address_x_c	BUF	spare_c017_buf1	buf_4	1472.000	103.360	186.1	A=_005349_ X=revc_address_x_c
+address_0e_n	NAND2	spare_c075_nand0	nand2_1	1579.180	932.960	1122.9	A=_005326_ B=revc_address_x_c Y=revc_address_0e_n
+read_0e_n	NOR2	spare_c021_nor0	nor2_1	1537.320	1030.880	1178.9	A=revc_address_0e_n B=_022923_ Y=revc_read_0e_unbuffered
+read_0e	BUF	spare_c074_buf1	buf_4	1469.700	1041.760	1122.2	A=revc_read_0e_unbuffered X=revc_read_0e
+rdata_next_0	MUX2	spare_c015_mux0	mux2_1	1379.540	68.000	84.8	A0=net9389 A1=revc_count_0 S=revc_read_0e X=revc_rdata_next_0
+rdata_next_1	MUX2	spare_c056_mux1	mux2_1	1254.880	19.040	115.4	A0=net4661 A1=revc_count_1 S=revc_read_0e X=revc_rdata_next_1
+rdata_next_2	MUX2	spare_c017_mux0	mux2_1	1463.720	89.760	164.2	A0=net4647 A1=revc_count_2 S=revc_read_0e X=revc_rdata_next_2
+rdata_next_3	MUX2	spare_c018_mux0	mux2_1	1460.500	146.880	218.1	A0=net4662 A1=revc_count_3 S=revc_read_0e X=revc_rdata_next_3
+rdata_next_4	MUX2	spare_c058_mux0	mux2_1	1378.620	89.760	79.1	A0=net9285 A1=revc_count_4 S=revc_read_0e X=revc_rdata_next_4
+rdata_next_5	MUX2	spare_c015_mux1	mux2_1	1391.500	68.000	96.7	A0=net4716 A1=revc_count_5 S=revc_read_0e X=revc_rdata_next_5
+rdata_next_6	MUX2	spare_c057_mux0	mux2_1	1363.900	165.920	140.5	A0=net4645 A1=revc_count_6 S=revc_read_0e X=revc_rdata_next_6
+rdata_next_7	MUX2	spare_c057_mux1	mux2_1	1372.180	168.640	151.5	A0=net4549 A1=revc_count_7 S=revc_read_0e X=revc_rdata_next_7
+clip_repeater_0	BUF	spare_c097_buf1	buf_4	2235.600	821.440	30.0	A=revc_clip_toggle X=revc_clip_toggle_1
+clip_repeater_1	BUF	spare_c013_buf1	buf_4	2156.480	753.440	150.0	A=revc_clip_toggle_1 X=revc_clip_toggle_2
+clip_repeater_2	BUF	spare_c003_buf1	buf_4	1827.120	764.320	340.0	A=revc_clip_toggle_2 X=revc_clip_toggle_3
+clip_repeater_3	BUF	spare_c120_buf1	buf_4	1667.960	557.600	370.0	A=revc_clip_toggle_3 X=revc_clip_toggle_4
+clip_repeater_4	BUF	spare_c020_buf1	buf_4	1611.380	201.280	400.0	A=revc_clip_toggle_4 X=revc_clip_toggle_5
+clip_repeater_5	BUF	spare_c018_buf1	buf_4	1480.740	163.200	170.0	A=revc_clip_toggle_5 X=revc_clip_toggle_far
 reconnect	-	u_registers.reg_rdata[0]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_0
 reconnect	-	u_registers.reg_rdata[1]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_1
 reconnect	-	u_registers.reg_rdata[2]$_DFF_PP0_	-	-	-	-	D=revc_rdata_next_2
diff --git a/eco/revisions_ab.patch b/eco/revisions_ab.patch
new file mode 100644
index 0000000..038a3d7
--- /dev/null
+++ b/eco/revisions_ab.patch
@@ -0,0 +1,337 @@
+----------------------------------------------------------------------------
+revisions_ab.patch : chip FIFO and apply copy mended in revisions A and B
+----------------------------------------------------------------------------
+
+Applied by scripts/releases.mk to the tree of commit b8a23d9 (release 1.3).
+A strobe that drops the tracked slot takes that slot's FIFO words back and
+voids the code load of a replaced chip 0 (9-word FIFO), and the transfer
+set is loaded at the edge that raises apply. The floorplan takes the cell
+area of release 1.3's netlist, so that the outline stays the one fixed at
+RTL freeze. Written as the difference of the changed files against that
+commit.
+
+diff --git a/Makefile b/Makefile
+index f5fa27e..3848ecc 100644
+--- a/Makefile
++++ b/Makefile
+@@ -87,8 +87,12 @@ floorplan: $(BUILD)/floorplan/$(DESIGN).def
+ $(BUILD)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) .FORCE
+ 	$(stamp)
+ 
++# The outline of release 1.3, fixed at RTL freeze: the cell area of that
++# release's netlist, which gives a die of 3,030.02 x 2,026.40 um
++FREEZE_CELL_AREA = 614330
++
+ $(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/inputs.sha | $(SRAM_LIBS)
+-	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(DESIGN).v --keepout $(MACRO_KEEPOUT) \
++	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(DESIGN).v --cell-area $(FREEZE_CELL_AREA) --keepout $(MACRO_KEEPOUT) \
+ 	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
+ 	  --out $(BUILD)/floorplan
+ 	mkdir -p $(RESULTS)
+diff --git a/rtl/channel_estimator.sv b/rtl/channel_estimator.sv
+index 366dcfe..be13ced 100644
+--- a/rtl/channel_estimator.sv
++++ b/rtl/channel_estimator.sv
+@@ -14,6 +14,7 @@ module channel_estimator
+   input  logic                  chip_first,
+   input  logic                  chip_last,
+   input  logic                  chip_abort,
++  input  logic                  chip_replaced,
+   /* verilator lint_off UNUSEDSIGNAL */
+   input  slot_desc_t            desc_in,
+   /* verilator lint_on UNUSEDSIGNAL */
+@@ -203,7 +204,10 @@ module channel_estimator
+       handover <= round_handover && phase == 4'(HANDOVER_PHASE - 1);
+       done     <= handover;
+ 
+-      if (code_load) begin
++      // A chip 0 replaced at the head voids the code load made for it
++      if (chip_replaced) begin
++        code_loaded <= 1'b0;
++      end else if (code_load) begin
+         code_loaded <= 1'b1;
+       end
+ 
+@@ -264,6 +268,10 @@ module channel_estimator
+   assert property (@(posedge clk) disable iff (!rst_n)
+                    !next_take || (chip_last == (chip_index + 13'sd2 + 13'($signed({1'b0, lead}))
+                                                 == 13'($signed({1'b0, length_units - 1'b1, 8'hff})))));
++
++  // A word is replaced at the head only while it waits
++  assert property (@(posedge clk) disable iff (!rst_n)
++                   !(chip_replaced && chip_ready));
+   /* verilator lint_on SYNCASYNCNET */
+ 
+   // ----------------------------------------------------------------------------
+diff --git a/rtl/config_crossing.sv b/rtl/config_crossing.sv
+index 9ca334b..1d823af 100644
+--- a/rtl/config_crossing.sv
++++ b/rtl/config_crossing.sv
+@@ -8,6 +8,7 @@ module config_crossing
+   // register clock end, cleared by the core reset only
+   input  logic    reg_clk,
+   input  logic    link_rst_n,
++  input  logic    apply_accepted,
+   input  logic    apply,
+   input  config_t shadow,
+   output logic    apply_ready,
+@@ -37,8 +38,13 @@ module config_crossing
+   logic    pending_valid;
+   logic    pending_valid_synced;
+ 
++  // The set is copied at the edge that raises apply, not at the edge that
++  // raises the request. A register reset clears apply asynchronously, and at
++  // the request's edge it must meet the one request flop rather than a set
++  // of flops loading. A reset at the copy's edge also clears apply, so a
++  // partly copied set is never requested.
+   always_ff @(posedge reg_clk) begin
+-    if (apply) begin
++    if (apply_accepted) begin
+       transfer <= shadow;
+     end
+   end
+diff --git a/rtl/register_port.sv b/rtl/register_port.sv
+index 6e5e319..c2d46bb 100644
+--- a/rtl/register_port.sv
++++ b/rtl/register_port.sv
+@@ -16,6 +16,7 @@ module register_port
+   output logic [15:0] reg_rdata,
+ 
+   output config_t     shadow,
++  output logic        apply_accepted,
+   output logic        apply,
+   input  logic        apply_ready,
+   input  logic        apply_pending,
+@@ -56,8 +57,9 @@ module register_port
+   logic apply_write;
+   logic accept;
+ 
+-  assign apply_write = write && (address == CONTROL_ADDR) && wdata[0];
+-  assign accept      = request && !reg_ack && !ack_delayed && (apply_ready || !apply_write);
++  assign apply_write    = write && (address == CONTROL_ADDR) && wdata[0];
++  assign accept         = request && !reg_ack && !ack_delayed && (apply_ready || !apply_write);
++  assign apply_accepted = accept && apply_write;
+ 
+   always_ff @(posedge clk or negedge rst_n) begin
+     if (!rst_n) begin
+@@ -130,7 +132,7 @@ module register_port
+     if (!rst_n) begin
+       apply <= 1'b0;
+     end else begin
+-      apply <= accept && apply_write;
++      apply <= apply_accepted;
+     end
+   end
+ 
+diff --git a/rtl/roughy_irc.sv b/rtl/roughy_irc.sv
+index f82d34b..710a1e7 100644
+--- a/rtl/roughy_irc.sv
++++ b/rtl/roughy_irc.sv
+@@ -38,7 +38,7 @@ module roughy_irc
+ );
+ 
+   localparam int COPIES      = (LANES + 1) / 2;
+-  localparam int FIFO_DEPTH  = 8;
++  localparam int FIFO_DEPTH  = 9;
+ 
+   // FIR start to its output 0
+   localparam int FIR_LEAD    = 22;
+@@ -88,6 +88,7 @@ module roughy_irc
+   // ----------------------------------------------------------------------------
+ 
+   config_t shadow;
++  logic    apply_accepted;
+   logic    apply;
+   logic    apply_ready;
+   logic    apply_pending;
+@@ -101,25 +102,27 @@ module roughy_irc
+   logic    length_change;
+ 
+   register_port u_registers (
+-    .clk           (reg_clk),
+-    .rst_n         (register_rst_n),
+-    .reg_req       (reg_req),
+-    .reg_write     (reg_write),
+-    .reg_addr      (reg_addr),
+-    .reg_wdata     (reg_wdata),
+-    .reg_ack       (reg_ack),
+-    .reg_rdata     (reg_rdata),
+-    .shadow        (shadow),
+-    .apply         (apply),
+-    .apply_ready   (apply_ready),
+-    .apply_pending (apply_pending),
+-    .core_ready    (core_ready),
+-    .status        (status)
++    .clk            (reg_clk),
++    .rst_n          (register_rst_n),
++    .reg_req        (reg_req),
++    .reg_write      (reg_write),
++    .reg_addr       (reg_addr),
++    .reg_wdata      (reg_wdata),
++    .reg_ack        (reg_ack),
++    .reg_rdata      (reg_rdata),
++    .shadow         (shadow),
++    .apply_accepted (apply_accepted),
++    .apply          (apply),
++    .apply_ready    (apply_ready),
++    .apply_pending  (apply_pending),
++    .core_ready     (core_ready),
++    .status         (status)
+   );
+ 
+   config_crossing u_crossing (
+     .reg_clk           (reg_clk),
+     .link_rst_n        (link_rst_n),
++    .apply_accepted    (apply_accepted),
+     .apply             (apply),
+     .shadow            (shadow),
+     .apply_ready       (apply_ready),
+@@ -265,49 +268,94 @@ module roughy_irc
+   // Chip FIFO to the estimator
+   // ----------------------------------------------------------------------------
+ 
+-  // Only chips of a tracked slot enter. A strobe at a wrong count needs no
+-  // abort entry, because its own first chip ends the slot in the estimator.
+-  logic                          push;
+-  logic                          pop;
+-  logic [FIFO_DEPTH-1:0][33:0]   fifo_entry;
+-  logic [$clog2(FIFO_DEPTH)-1:0] fifo_write;
+-  logic [$clog2(FIFO_DEPTH)-1:0] fifo_read;
+-  logic [$clog2(FIFO_DEPTH):0]   fifo_count;
+-  logic                          chip_valid;
+-  logic                          chip_ready;
+-  logic [33:0]                   chip_head;
++  // Only chips of a tracked slot enter. A strobe that drops the tracked slot
++  // takes that slot's words back and writes its own chip 0 in their place,
++  // so that a dropped slot never costs the estimator a code jump of its own.
++  // The strobe needs no abort entry, because its chip 0 ends the dropped slot
++  // in the estimator.
++  localparam int FIFO_INDEX = $clog2(FIFO_DEPTH);
++
++  function automatic logic [FIFO_INDEX-1:0] fifo_next(input logic [FIFO_INDEX-1:0] index);
++    return (index == FIFO_INDEX'(FIFO_DEPTH - 1)) ? '0 : index + 1'b1;
++  endfunction
++
++  logic                        push;
++  logic                        pop;
++  logic                        cut;
++  logic [FIFO_DEPTH-1:0][33:0] fifo_entry;
++  logic [FIFO_INDEX-1:0]       fifo_write;
++  logic [FIFO_INDEX-1:0]       fifo_read;
++  logic [FIFO_INDEX:0]         fifo_count;
++  logic [FIFO_INDEX-1:0]       read_next;
++  logic [FIFO_INDEX-1:0]       write_index;
++  logic [FIFO_INDEX:0]         kept;
++  logic [FIFO_INDEX-1:0]       first_entry;
++  logic                        first_waiting;
++  logic                        first_popped;
++  logic                        chip_replaced;
++  logic                        chip_valid;
++  logic                        chip_ready;
++  logic [33:0]                 chip_head;
+ 
+   assign push       = accept && (strobe ? slot_config_valid : receiving);
++  assign cut        = push && slot_abort;
+   assign chip_valid = (fifo_count != '0);
+   assign chip_head  = fifo_entry[fifo_read];
+   assign pop        = chip_valid && chip_ready;
++  assign read_next  = pop ? fifo_next(fifo_read) : fifo_read;
++
++  // dropped slot's words
++  assign first_popped  = pop && (fifo_read == first_entry);
++  assign write_index   = !cut                           ? fifo_write
++                       : (first_waiting && !first_popped) ? first_entry
++                       :                                    read_next;
++  assign kept          = (write_index >= read_next) ? {1'b0, write_index - read_next}
++                       : (FIFO_INDEX + 1)'(FIFO_DEPTH) - {1'b0, read_next} + {1'b0, write_index};
++  assign chip_replaced = cut && first_waiting && (first_entry == fifo_read) && !first_popped;
+ 
+   always_ff @(posedge clk) begin
+     if (push) begin
+-      fifo_entry[fifo_write] <= {strobe, !strobe && chip_last, input_data};
++      fifo_entry[write_index] <= {strobe, !strobe && chip_last, input_data};
+     end
+   end
+ 
+   always_ff @(posedge clk or negedge core_rst_n) begin
+     if (!core_rst_n) begin
+-      fifo_write <= '0;
+-      fifo_read  <= '0;
+-      fifo_count <= '0;
++      fifo_write    <= '0;
++      fifo_read     <= '0;
++      fifo_count    <= '0;
++      first_entry   <= '0;
++      first_waiting <= 1'b0;
+     end else begin
++      fifo_read <= read_next;
++
+       if (push) begin
+-        fifo_write <= fifo_write + 1'b1;
+-      end
+-      if (pop) begin
+-        fifo_read <= fifo_read + 1'b1;
++        fifo_write <= fifo_next(write_index);
+       end
+-      if (push && !pop) begin
++
++      if (cut) begin
++        fifo_count <= kept + 1'b1;
++      end else if (push && !pop) begin
+         fifo_count <= fifo_count + 1'b1;
+       end else if (pop && !push) begin
+         fifo_count <= fifo_count - 1'b1;
+       end
++
++      if (push && strobe) begin
++        first_entry   <= write_index;
++        first_waiting <= 1'b1;
++      end else if (first_popped) begin
++        first_waiting <= 1'b0;
++      end
+     end
+   end
+ 
++  // Never a push into a full FIFO
++  /* verilator lint_off SYNCASYNCNET */
++  assert property (@(posedge clk) disable iff (!core_rst_n)
++                   !push || cut || pop || (fifo_count != (FIFO_INDEX + 1)'(FIFO_DEPTH)));
++  /* verilator lint_on SYNCASYNCNET */
++
+   // ----------------------------------------------------------------------------
+   // Descriptor pipeline
+   // ----------------------------------------------------------------------------
+@@ -604,19 +652,20 @@ module roughy_irc
+   logic [9:0]                             dpcch_bits;
+ 
+   channel_estimator u_estimator (
+-    .clk        (estimator_clk),
+-    .rst_n      (core_rst_n),
+-    .chip_valid (chip_valid),
+-    .chip_ready (chip_ready),
+-    .chip_data  (chip_head[31:0]),
+-    .chip_first (chip_head[33]),
+-    .chip_last  (chip_head[32]),
+-    .chip_abort (1'b0),
+-    .desc_in    (receive_desc),
+-    .done       (estimate_done),
+-    .h_re       (h_re),
+-    .h_im       (h_im),
+-    .dpcch_bits (dpcch_bits)
++    .clk           (estimator_clk),
++    .rst_n         (core_rst_n),
++    .chip_valid    (chip_valid),
++    .chip_ready    (chip_ready),
++    .chip_data     (chip_head[31:0]),
++    .chip_first    (chip_head[33]),
++    .chip_last     (chip_head[32]),
++    .chip_abort    (1'b0),
++    .chip_replaced (chip_replaced),
++    .desc_in       (receive_desc),
++    .done          (estimate_done),
++    .h_re          (h_re),
++    .h_im          (h_im),
++    .dpcch_bits    (dpcch_bits)
+   );
+ 
+   // ----------------------------------------------------------------------------
diff --git a/rtl/channel_estimator.sv b/rtl/channel_estimator.sv
index 366dcfe..be13ced 100644
--- a/rtl/channel_estimator.sv
+++ b/rtl/channel_estimator.sv
@@ -14,6 +14,7 @@ module channel_estimator
   input  logic                  chip_first,
   input  logic                  chip_last,
   input  logic                  chip_abort,
+  input  logic                  chip_replaced,
   /* verilator lint_off UNUSEDSIGNAL */
   input  slot_desc_t            desc_in,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -203,7 +204,10 @@ module channel_estimator
       handover <= round_handover && phase == 4'(HANDOVER_PHASE - 1);
       done     <= handover;
 
-      if (code_load) begin
+      // A chip 0 replaced at the head voids the code load made for it
+      if (chip_replaced) begin
+        code_loaded <= 1'b0;
+      end else if (code_load) begin
         code_loaded <= 1'b1;
       end
 
@@ -264,6 +268,10 @@ module channel_estimator
   assert property (@(posedge clk) disable iff (!rst_n)
                    !next_take || (chip_last == (chip_index + 13'sd2 + 13'($signed({1'b0, lead}))
                                                 == 13'($signed({1'b0, length_units - 1'b1, 8'hff})))));
+
+  // A word is replaced at the head only while it waits
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   !(chip_replaced && chip_ready));
   /* verilator lint_on SYNCASYNCNET */
 
   // ----------------------------------------------------------------------------
diff --git a/rtl/config_crossing.sv b/rtl/config_crossing.sv
index 1a5cd5d..51c0e40 100644
--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -8,6 +8,7 @@ module config_crossing
   // register clock end, cleared by the core reset only
   input  logic       reg_clk,
   input  logic       link_rst_n,
+  input  logic       apply_accepted,
   input  logic       apply,
   input  config_t    shadow,
   output logic       apply_ready,
@@ -39,8 +40,13 @@ module config_crossing
   logic    pending_valid;
   logic    pending_valid_synced;
 
+  // The set is copied at the edge that raises apply, not at the edge that
+  // raises the request. A register reset clears apply asynchronously, and at
+  // the request's edge it must meet the one request flop rather than a set
+  // of flops loading. A reset at the copy's edge also clears apply, so a
+  // partly copied set is never requested.
   always_ff @(posedge reg_clk) begin
-    if (apply) begin
+    if (apply_accepted) begin
       transfer <= shadow;
     end
   end
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index 3361802..2768eb1 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -16,6 +16,7 @@ module register_port
   output logic [15:0] reg_rdata,
 
   output config_t     shadow,
+  output logic        apply_accepted,
   output logic        apply,
   input  logic        apply_ready,
   input  logic        apply_pending,
@@ -57,8 +58,9 @@ module register_port
   logic apply_write;
   logic accept;
 
-  assign apply_write = write && (address == CONTROL_ADDR) && wdata[0];
-  assign accept      = request && !reg_ack && !ack_delayed && (apply_ready || !apply_write);
+  assign apply_write    = write && (address == CONTROL_ADDR) && wdata[0];
+  assign accept         = request && !reg_ack && !ack_delayed && (apply_ready || !apply_write);
+  assign apply_accepted = accept && apply_write;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -131,7 +133,7 @@ module register_port
     if (!rst_n) begin
       apply <= 1'b0;
     end else begin
-      apply <= accept && apply_write;
+      apply <= apply_accepted;
     end
   end
 
diff --git a/rtl/roughy_irc.sv b/rtl/roughy_irc.sv
index 92bf7b2..b82b44c 100644
--- a/rtl/roughy_irc.sv
+++ b/rtl/roughy_irc.sv
@@ -38,7 +38,7 @@ module roughy_irc
 );
 
   localparam int COPIES      = (LANES + 1) / 2;
-  localparam int FIFO_DEPTH  = 8;
+  localparam int FIFO_DEPTH  = 9;
 
   // FIR start to its output 0
   localparam int FIR_LEAD    = 22;
@@ -88,6 +88,7 @@ module roughy_irc
   // ----------------------------------------------------------------------------
 
   config_t shadow;
+  logic    apply_accepted;
   logic    apply;
   logic    apply_ready;
   logic    apply_pending;
@@ -104,26 +105,28 @@ module roughy_irc
   logic       clip_toggle;
 
   register_port u_registers (
-    .clk           (reg_clk),
-    .rst_n         (register_rst_n),
-    .reg_req       (reg_req),
-    .reg_write     (reg_write),
-    .reg_addr      (reg_addr),
-    .reg_wdata     (reg_wdata),
-    .reg_ack       (reg_ack),
-    .reg_rdata     (reg_rdata),
-    .shadow        (shadow),
-    .apply         (apply),
-    .apply_ready   (apply_ready),
-    .apply_pending (apply_pending),
-    .core_ready    (core_ready),
-    .status        (status),
-    .saturations   (saturations)
+    .clk            (reg_clk),
+    .rst_n          (register_rst_n),
+    .reg_req        (reg_req),
+    .reg_write      (reg_write),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_ack        (reg_ack),
+    .reg_rdata      (reg_rdata),
+    .shadow         (shadow),
+    .apply_accepted (apply_accepted),
+    .apply          (apply),
+    .apply_ready    (apply_ready),
+    .apply_pending  (apply_pending),
+    .core_ready     (core_ready),
+    .status         (status),
+    .saturations    (saturations)
   );
 
   config_crossing u_crossing (
     .reg_clk           (reg_clk),
     .link_rst_n        (link_rst_n),
+    .apply_accepted    (apply_accepted),
     .apply             (apply),
     .shadow            (shadow),
     .apply_ready       (apply_ready),
@@ -271,49 +274,94 @@ module roughy_irc
   // Chip FIFO to the estimator
   // ----------------------------------------------------------------------------
 
-  // Only chips of a tracked slot enter. A strobe at a wrong count needs no
-  // abort entry, because its own first chip ends the slot in the estimator.
-  logic                          push;
-  logic                          pop;
-  logic [FIFO_DEPTH-1:0][33:0]   fifo_entry;
-  logic [$clog2(FIFO_DEPTH)-1:0] fifo_write;
-  logic [$clog2(FIFO_DEPTH)-1:0] fifo_read;
-  logic [$clog2(FIFO_DEPTH):0]   fifo_count;
-  logic                          chip_valid;
-  logic                          chip_ready;
-  logic [33:0]                   chip_head;
+  // Only chips of a tracked slot enter. A strobe that drops the tracked slot
+  // takes that slot's words back and writes its own chip 0 in their place,
+  // so that a dropped slot never costs the estimator a code jump of its own.
+  // The strobe needs no abort entry, because its chip 0 ends the dropped slot
+  // in the estimator.
+  localparam int FIFO_INDEX = $clog2(FIFO_DEPTH);
+
+  function automatic logic [FIFO_INDEX-1:0] fifo_next(input logic [FIFO_INDEX-1:0] index);
+    return (index == FIFO_INDEX'(FIFO_DEPTH - 1)) ? '0 : index + 1'b1;
+  endfunction
+
+  logic                        push;
+  logic                        pop;
+  logic                        cut;
+  logic [FIFO_DEPTH-1:0][33:0] fifo_entry;
+  logic [FIFO_INDEX-1:0]       fifo_write;
+  logic [FIFO_INDEX-1:0]       fifo_read;
+  logic [FIFO_INDEX:0]         fifo_count;
+  logic [FIFO_INDEX-1:0]       read_next;
+  logic [FIFO_INDEX-1:0]       write_index;
+  logic [FIFO_INDEX:0]         kept;
+  logic [FIFO_INDEX-1:0]       first_entry;
+  logic                        first_waiting;
+  logic                        first_popped;
+  logic                        chip_replaced;
+  logic                        chip_valid;
+  logic                        chip_ready;
+  logic [33:0]                 chip_head;
 
   assign push       = accept && (strobe ? slot_config_valid : receiving);
+  assign cut        = push && slot_abort;
   assign chip_valid = (fifo_count != '0);
   assign chip_head  = fifo_entry[fifo_read];
   assign pop        = chip_valid && chip_ready;
+  assign read_next  = pop ? fifo_next(fifo_read) : fifo_read;
+
+  // dropped slot's words
+  assign first_popped  = pop && (fifo_read == first_entry);
+  assign write_index   = !cut                           ? fifo_write
+                       : (first_waiting && !first_popped) ? first_entry
+                       :                                    read_next;
+  assign kept          = (write_index >= read_next) ? {1'b0, write_index - read_next}
+                       : (FIFO_INDEX + 1)'(FIFO_DEPTH) - {1'b0, read_next} + {1'b0, write_index};
+  assign chip_replaced = cut && first_waiting && (first_entry == fifo_read) && !first_popped;
 
   always_ff @(posedge clk) begin
     if (push) begin
-      fifo_entry[fifo_write] <= {strobe, !strobe && chip_last, input_data};
+      fifo_entry[write_index] <= {strobe, !strobe && chip_last, input_data};
     end
   end
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      fifo_write <= '0;
-      fifo_read  <= '0;
-      fifo_count <= '0;
+      fifo_write    <= '0;
+      fifo_read     <= '0;
+      fifo_count    <= '0;
+      first_entry   <= '0;
+      first_waiting <= 1'b0;
     end else begin
+      fifo_read <= read_next;
+
       if (push) begin
-        fifo_write <= fifo_write + 1'b1;
-      end
-      if (pop) begin
-        fifo_read <= fifo_read + 1'b1;
+        fifo_write <= fifo_next(write_index);
       end
-      if (push && !pop) begin
+
+      if (cut) begin
+        fifo_count <= kept + 1'b1;
+      end else if (push && !pop) begin
         fifo_count <= fifo_count + 1'b1;
       end else if (pop && !push) begin
         fifo_count <= fifo_count - 1'b1;
       end
+
+      if (push && strobe) begin
+        first_entry   <= write_index;
+        first_waiting <= 1'b1;
+      end else if (first_popped) begin
+        first_waiting <= 1'b0;
+      end
     end
   end
 
+  // Never a push into a full FIFO
+  /* verilator lint_off SYNCASYNCNET */
+  assert property (@(posedge clk) disable iff (!core_rst_n)
+                   !push || cut || pop || (fifo_count != (FIFO_INDEX + 1)'(FIFO_DEPTH)));
+  /* verilator lint_on SYNCASYNCNET */
+
   // ----------------------------------------------------------------------------
   // Descriptor pipeline
   // ----------------------------------------------------------------------------
@@ -610,19 +658,20 @@ module roughy_irc
   logic [9:0]                             dpcch_bits;
 
   channel_estimator u_estimator (
-    .clk        (estimator_clk),
-    .rst_n      (core_rst_n),
-    .chip_valid (chip_valid),
-    .chip_ready (chip_ready),
-    .chip_data  (chip_head[31:0]),
-    .chip_first (chip_head[33]),
-    .chip_last  (chip_head[32]),
-    .chip_abort (1'b0),
-    .desc_in    (receive_desc),
-    .done       (estimate_done),
-    .h_re       (h_re),
-    .h_im       (h_im),
-    .dpcch_bits (dpcch_bits)
+    .clk           (estimator_clk),
+    .rst_n         (core_rst_n),
+    .chip_valid    (chip_valid),
+    .chip_ready    (chip_ready),
+    .chip_data     (chip_head[31:0]),
+    .chip_first    (chip_head[33]),
+    .chip_last     (chip_head[32]),
+    .chip_abort    (1'b0),
+    .chip_replaced (chip_replaced),
+    .desc_in       (receive_desc),
+    .done          (estimate_done),
+    .h_re          (h_re),
+    .h_im          (h_im),
+    .dpcch_bits    (dpcch_bits)
   );
 
   // ----------------------------------------------------------------------------
