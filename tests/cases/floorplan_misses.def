# A layout that misses the floorplan targets on purpose, for scripts/check_floorplan.py:
# a die over 7 mm2, bank 4 unmirrored, bank 8 off the 6.9 um rule, core_clk on the south edge,
# a cell in the halo of bank 0, flip-flops without scan and no chains, and a spare cluster that lacks
# most of its cells, has an inverter input on a logic net and a flip-flop on no clock, with a register far from it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pastel_ppf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 6500 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 N DO 6500 BY 1 STEP 460 0 ;
COMPONENTS 17 ;
    - u_bank_0/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 60720 2399460 ) FS ;
    - u_bank_1/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 803820 2399460 ) FS ;
    - u_bank_2/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1546920 2399460 ) FS ;
    - u_bank_3/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 60720 1875060 ) FS ;
    - u_bank_4/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 803820 1875060 ) N ;
    - u_bank_5/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1546920 1875060 ) FS ;
    - u_bank_6/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 60720 1357560 ) N ;
    - u_bank_7/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 803820 1357560 ) N ;
    - u_bank_8/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1546920 1360560 ) N ;
    - u_bank_9/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 60720 840060 ) N ;
    - u_bank_10/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 803820 840060 ) N ;
    - u_bank_11/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1546920 840060 ) N ;
    - u_regs/state_reg sky130_fd_sc_hd__dfrtp_1 + PLACED ( 65000 2395000 ) N ;
    - u_fire/seq_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1500000 1200000 ) N ;
    - spare_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 70000 2390000 ) N ;
    - spare_1_1 sky130_fd_sc_hd__inv_2 + PLACED ( 72000 2390000 ) N ;
    - spare_1_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 74000 2390000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -400 ) ( 70 400 )
        + PLACED ( 1500000 400 ) N ;
    - rcv_data[0] + NET rcv_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -70 -400 ) ( 70 400 )
        + PLACED ( 400 1500000 ) N ;
    - st_tvalid + NET st_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -70 -400 ) ( 70 400 )
        + PLACED ( 2999600 1500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -400 ) ( 70 400 )
        + PLACED ( 100000 400 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -400 ) ( 70 400 )
        + PLACED ( 110000 400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -400 ) ( 70 400 )
        + PLACED ( 120000 400 ) N ;
END PINS
NETS 2 ;
    - state ( u_regs/state_reg Q ) ( spare_1_1 A ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie LO ) ( spare_1_2 D ) + USE SIGNAL ;
END NETS
END DESIGN
