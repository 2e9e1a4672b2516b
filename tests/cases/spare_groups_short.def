# Written by tests/cases/spare_groups_short.py; run it again to change this file, not an editor.
# The floorplan of run 17 with a few registers and three spare clusters, for the spare checks alone (the other
# floorplan and scan checks miss here): grid cluster 1 is whole; cluster 2 beside the late counter lacks its mux2,
# has its flip-flop on no clock, and leaves late_count_q[1] short of its minimum in
# tests/cases/spare_groups_short.tsv; cluster 3 beside the commit rows has an inverter tied to cluster 1's tie cell
# but holds the commit group's minimum.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pastel_ppf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2640400 2581280 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5696 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 2567680 FS DO 5696 BY 1 STEP 460 0 ;
COMPONENTS 64 ;
    - g_port\[0\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 233680 2047560 ) FS ;
    - g_port\[1\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1006940 2047560 ) FS ;
    - g_port\[2\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1779740 2047560 ) FS ;
    - g_port\[3\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 233680 1502460 ) FS ;
    - g_port\[4\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1006940 1502460 ) FS ;
    - g_port\[5\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1779740 1502460 ) FS ;
    - g_port\[6\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 233680 639960 ) N ;
    - g_port\[7\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1006940 639960 ) N ;
    - g_port\[8\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1779740 639960 ) N ;
    - g_port\[9\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 233680 101760 ) N ;
    - g_port\[10\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1006940 101760 ) N ;
    - g_port\[11\].u_bank/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1779740 101760 ) N ;
    - u_commit/late_count_q\[0\]$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1324250 1203640 ) N ;
    - u_commit/late_count_q\[1\]$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1244250 1198640 ) N ;
    - u_commit/row_q\[0\]$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1784250 1303640 ) N ;
    - u_commit/row_q\[1\]$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1804250 1293640 ) N ;
    - u_core_clk_mux/u_mux sky130_fd_sc_hd__mux2_1 + PLACED ( 1500000 1250000 ) N ;
    - spare_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1345000 1200000 ) N ;
    - spare_1_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1346380 1200000 ) N ;
    - spare_1_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1347760 1200000 ) N ;
    - spare_1_3 sky130_fd_sc_hd__buf_2 + PLACED ( 1349140 1200000 ) N ;
    - spare_1_4 sky130_fd_sc_hd__buf_2 + PLACED ( 1350980 1200000 ) N ;
    - spare_1_5 sky130_fd_sc_hd__nand2_2 + PLACED ( 1352820 1200000 ) N ;
    - spare_1_6 sky130_fd_sc_hd__nand2_2 + PLACED ( 1355120 1200000 ) N ;
    - spare_1_7 sky130_fd_sc_hd__nor2_2 + PLACED ( 1357420 1200000 ) N ;
    - spare_1_8 sky130_fd_sc_hd__nor2_2 + PLACED ( 1359720 1200000 ) N ;
    - spare_1_9 sky130_fd_sc_hd__and2_2 + PLACED ( 1362020 1200000 ) N ;
    - spare_1_10 sky130_fd_sc_hd__or2_2 + PLACED ( 1364780 1200000 ) N ;
    - spare_1_11 sky130_fd_sc_hd__xor2_2 + PLACED ( 1367080 1200000 ) N ;
    - spare_1_12 sky130_fd_sc_hd__mux2_2 + PLACED ( 1373060 1200000 ) N ;
    - spare_1_13 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1345000 1202720 ) N ;
    - spare_1_14 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1354660 1202720 ) N ;
    - spare_1_15 sky130_fd_sc_hd__sdfstp_1 + PLACED ( 1366160 1202720 ) N ;
    - spare_late_2_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1285000 1200000 ) N ;
    - spare_late_2_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1286380 1200000 ) N ;
    - spare_late_2_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1287760 1200000 ) N ;
    - spare_late_2_3 sky130_fd_sc_hd__inv_2 + PLACED ( 1289140 1200000 ) N ;
    - spare_late_2_4 sky130_fd_sc_hd__buf_2 + PLACED ( 1290520 1200000 ) N ;
    - spare_late_2_5 sky130_fd_sc_hd__buf_4 + PLACED ( 1292360 1200000 ) N ;
    - spare_late_2_6 sky130_fd_sc_hd__nand2_2 + PLACED ( 1295120 1200000 ) N ;
    - spare_late_2_7 sky130_fd_sc_hd__nand2_2 + PLACED ( 1297420 1200000 ) N ;
    - spare_late_2_8 sky130_fd_sc_hd__nand2_2 + PLACED ( 1299720 1200000 ) N ;
    - spare_late_2_9 sky130_fd_sc_hd__nor2_2 + PLACED ( 1302020 1200000 ) N ;
    - spare_late_2_10 sky130_fd_sc_hd__nor2_2 + PLACED ( 1304320 1200000 ) N ;
    - spare_late_2_11 sky130_fd_sc_hd__and2_2 + PLACED ( 1306620 1200000 ) N ;
    - spare_late_2_12 sky130_fd_sc_hd__and2_2 + PLACED ( 1309380 1200000 ) N ;
    - spare_late_2_13 sky130_fd_sc_hd__or2_2 + PLACED ( 1312140 1200000 ) N ;
    - spare_late_2_15 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1314440 1200000 ) N ;
    - spare_commit_3_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1785000 1300000 ) N ;
    - spare_commit_3_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1786380 1300000 ) N ;
    - spare_commit_3_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1787760 1300000 ) N ;
    - spare_commit_3_3 sky130_fd_sc_hd__inv_2 + PLACED ( 1789140 1300000 ) N ;
    - spare_commit_3_4 sky130_fd_sc_hd__buf_2 + PLACED ( 1790520 1300000 ) N ;
    - spare_commit_3_5 sky130_fd_sc_hd__buf_4 + PLACED ( 1792360 1300000 ) N ;
    - spare_commit_3_6 sky130_fd_sc_hd__nand2_2 + PLACED ( 1795120 1300000 ) N ;
    - spare_commit_3_7 sky130_fd_sc_hd__nand2_2 + PLACED ( 1797420 1300000 ) N ;
    - spare_commit_3_8 sky130_fd_sc_hd__nand2_2 + PLACED ( 1799720 1300000 ) N ;
    - spare_commit_3_9 sky130_fd_sc_hd__nor2_2 + PLACED ( 1802020 1300000 ) N ;
    - spare_commit_3_10 sky130_fd_sc_hd__nor2_2 + PLACED ( 1804320 1300000 ) N ;
    - spare_commit_3_11 sky130_fd_sc_hd__and2_2 + PLACED ( 1806620 1300000 ) N ;
    - spare_commit_3_12 sky130_fd_sc_hd__and2_2 + PLACED ( 1809380 1300000 ) N ;
    - spare_commit_3_13 sky130_fd_sc_hd__or2_2 + PLACED ( 1812140 1300000 ) N ;
    - spare_commit_3_14 sky130_fd_sc_hd__mux2_2 + PLACED ( 1814440 1300000 ) N ;
    - spare_commit_3_15 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1785000 1302720 ) N ;
END COMPONENTS
NETS 7 ;
    - spare_1_low ( spare_1_tie LO ) ( spare_1_1 A ) ( spare_1_2 A ) ( spare_1_3 A ) ( spare_1_4 A ) ( spare_1_5 A ) ( spare_1_5 B ) ( spare_1_6 A ) ( spare_1_6 B ) ( spare_1_7 A ) ( spare_1_7 B ) ( spare_1_8 A ) ( spare_1_8 B ) ( spare_1_9 A ) ( spare_1_9 B ) ( spare_1_10 A ) ( spare_1_10 B ) ( spare_1_11 A ) ( spare_1_11 B ) ( spare_1_12 A0 ) ( spare_1_12 A1 ) ( spare_1_12 S ) ( spare_1_13 D ) ( spare_1_13 SCD ) ( spare_1_13 SCE ) ( spare_1_14 D ) ( spare_1_14 SCD ) ( spare_1_14 SCE ) ( spare_1_15 D ) ( spare_1_15 SCD ) ( spare_1_15 SCE ) ( spare_commit_3_1 A ) + USE SIGNAL ;
    - spare_1_high ( spare_1_tie HI ) ( spare_1_14 RESET_B ) ( spare_1_15 SET_B ) + USE SIGNAL ;
    - spare_late_2_low ( spare_late_2_tie LO ) ( spare_late_2_1 A ) ( spare_late_2_2 A ) ( spare_late_2_3 A ) ( spare_late_2_4 A ) ( spare_late_2_5 A ) ( spare_late_2_6 A ) ( spare_late_2_6 B ) ( spare_late_2_7 A ) ( spare_late_2_7 B ) ( spare_late_2_8 A ) ( spare_late_2_8 B ) ( spare_late_2_9 A ) ( spare_late_2_9 B ) ( spare_late_2_10 A ) ( spare_late_2_10 B ) ( spare_late_2_11 A ) ( spare_late_2_11 B ) ( spare_late_2_12 A ) ( spare_late_2_12 B ) ( spare_late_2_13 A ) ( spare_late_2_13 B ) ( spare_late_2_15 D ) ( spare_late_2_15 SCD ) ( spare_late_2_15 SCE ) + USE SIGNAL ;
    - spare_late_2_high ( spare_late_2_tie HI ) ( spare_late_2_15 RESET_B ) + USE SIGNAL ;
    - spare_commit_3_low ( spare_commit_3_tie LO ) ( spare_commit_3_2 A ) ( spare_commit_3_3 A ) ( spare_commit_3_4 A ) ( spare_commit_3_5 A ) ( spare_commit_3_6 A ) ( spare_commit_3_6 B ) ( spare_commit_3_7 A ) ( spare_commit_3_7 B ) ( spare_commit_3_8 A ) ( spare_commit_3_8 B ) ( spare_commit_3_9 A ) ( spare_commit_3_9 B ) ( spare_commit_3_10 A ) ( spare_commit_3_10 B ) ( spare_commit_3_11 A ) ( spare_commit_3_11 B ) ( spare_commit_3_12 A ) ( spare_commit_3_12 B ) ( spare_commit_3_13 A ) ( spare_commit_3_13 B ) ( spare_commit_3_14 A0 ) ( spare_commit_3_14 A1 ) ( spare_commit_3_14 S ) ( spare_commit_3_15 D ) ( spare_commit_3_15 SCD ) ( spare_commit_3_15 SCE ) + USE SIGNAL ;
    - spare_commit_3_high ( spare_commit_3_tie HI ) ( spare_commit_3_15 RESET_B ) + USE SIGNAL ;
    - u_core_clk_mux/clk_out ( u_core_clk_mux/u_mux X ) ( u_commit/late_count_q\[0\]$_DFFE_PN0P_ CLK ) ( u_commit/late_count_q\[1\]$_DFFE_PN0P_ CLK ) ( u_commit/row_q\[0\]$_DFFE_PN0P_ CLK ) ( u_commit/row_q\[1\]$_DFFE_PN0P_ CLK ) ( spare_1_13 CLK ) ( spare_1_14 CLK ) ( spare_1_15 CLK ) ( spare_commit_3_15 CLK ) + USE CLOCK ;
END NETS
END DESIGN
