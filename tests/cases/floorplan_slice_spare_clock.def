VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 70000 ) ;
# first and last row give the core
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 1080 68310 FS DO 700 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via45_wide + RECT M4 ( -36 -12 ) ( 36 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT M5 ( -12 -36 ) ( 12 36 ) ;
END VIAS
COMPONENTS 29 ;
    - u_link0_low_bank0 fakeregfile_64x64 + FIXED ( 5000 5000 ) FN ;
    - u_link0_low_bank1 fakeregfile_64x64 + FIXED ( 5000 35000 ) FN ;
    - u_link0_high_bank0 fakeregfile_64x64 + FIXED ( 20000 5000 ) N ;
    - u_link0_high_bank1 fakeregfile_64x64 + FIXED ( 20000 35000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - c0_f0 SDFHx1_ASAP7_75t_L + PLACED ( 30996 9180 ) N ;
    - c0_f1 SDFHx1_ASAP7_75t_L + PLACED ( 32400 9180 ) N ;
    - c0_f2 SDFHx1_ASAP7_75t_L + PLACED ( 33804 9180 ) N ;
    - c1_f0 SDFHx1_ASAP7_75t_L + PLACED ( 30996 9450 ) FS ;
    - c1_f1 SDFHx1_ASAP7_75t_L + PLACED ( 32400 9450 ) FS ;
    - c1_f2 SDFHx1_ASAP7_75t_L + PLACED ( 33804 9450 ) FS ;
    - clkbuf BUFx4_ASAP7_75t_L + PLACED ( 30996 9720 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 31428 9720 ) N ;
    - se_buf BUFx2_ASAP7_75t_L + PLACED ( 32562 9720 ) N ;
    - in_buf0 BUFx2_ASAP7_75t_L + PLACED ( 32886 9720 ) N ;
    - out_buf1 BUFx2_ASAP7_75t_L + PLACED ( 33210 9720 ) N ;
    - sync_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 30996 9990 ) FS ;
    - sync_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 32130 9990 ) FS ;
    - nand0 NAND2x1_ASAP7_75t_L + PLACED ( 33264 9990 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 34236 9990 ) FS ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 34344 9990 ) FS ;
    - fill_2 FILLER_ASAP7_75t_L + PLACED ( 34452 9990 ) FS ;
    - fill_3 FILLER_ASAP7_75t_L + PLACED ( 34560 9990 ) FS ;
    - fill_4 FILLER_ASAP7_75t_L + PLACED ( 34668 9990 ) FS ;
    - spare_r00_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 30996 10260 ) N ;
    - spare_r00_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 31320 10260 ) N ;
    - spare_r00_gate0 ICGx1_ASAP7_75t_L + PLACED ( 32724 10260 ) N ;
    - spare_r00_inv0 INVx1_ASAP7_75t_L + PLACED ( 33858 10260 ) N ;
END COMPONENTS
PINS 23 ;
    - link_valid[0] + NET link_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 42 ) N ;
    - link_data[0] + NET link_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6012 42 ) N ;
    - link_data[1] + NET link_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7020 42 ) N ;
    - link_valid[1] + NET link_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21036 42 ) N ;
    - link_data[2] + NET link_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22044 42 ) N ;
    - link_data[3] + NET link_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23052 42 ) N ;
    - egress_valid[0] + NET egress_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 69958 ) N ;
    - egress_data[0] + NET c1_q2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6012 69958 ) N ;
    - egress_data[1] + NET egress_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7020 69958 ) N ;
    - egress_valid[1] + NET egress_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21036 69958 ) N ;
    - egress_data[2] + NET egress_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22044 69958 ) N ;
    - egress_data[3] + NET egress_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23052 69958 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12012 69958 ) N ;
    - chip_time[0] + NET chip_time[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13020 69958 ) N ;
    - event_drop + NET event_drop + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14028 69958 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 69958 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31020 69958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32028 69958 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33036 69958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34044 69958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35052 69958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36060 69958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37068 69958 ) N ;
END PINS
NETS 31 ;
    - core_clk ( PIN core_clk ) ( clkbuf A ) + USE CLOCK ;
    - clk_root ( clkbuf Y ) ( c0_f0 CLK ) ( c0_f1 CLK ) ( c0_f2 CLK ) ( u_gate CLK ) ( sync_0 CLK ) ( sync_1 CLK ) ( spare_r00_flop0 CLK ) + USE CLOCK ;
    - clk_gated ( u_gate GCLK ) ( c1_f0 CLK ) ( c1_f1 CLK ) ( c1_f2 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( se_buf A ) ( u_gate SE ) + USE SIGNAL ;
    - se_tree ( se_buf Y ) ( c0_f0 SE ) ( c0_f1 SE ) ( c0_f2 SE ) ( c1_f0 SE ) ( c1_f1 SE ) ( c1_f2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buf0 A ) + USE SIGNAL
      + ROUTED M5 ( 34044 69916 ) ( * 10000 )
      NEW M4 ( 33000 10000 ) ( 34044 * )
      NEW M5 ( 34044 10000 ) via45_wide
      NEW M3 ( 33000 9855 ) ( * 10000 )
      NEW M3 ( 33000 10000 ) VIA34
      NEW M2 ( 33000 9855 ) VIA23
      NEW M1 ( 33000 9855 ) VIA12
      NEW M2 ( 33000 9855 ) RECT ( -23 -9 0 9 ) ;
    - si_0 ( in_buf0 Y ) ( c0_f0 SI ) + USE SIGNAL ;
    - c0_q0 ( c0_f0 QN ) ( c0_f1 SI ) ( nand0 A ) + USE SIGNAL ;
    - c0_q1 ( c0_f1 QN ) ( c0_f2 SI ) ( c0_f2 D ) + USE SIGNAL ;
    - scan_out[0] ( c0_f2 QN ) ( PIN scan_out[0] ) ( c1_f0 D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( c1_f0 SI ) + USE SIGNAL ;
    - c1_q0 ( c1_f0 QN ) ( c1_f1 SI ) ( c1_f1 D ) + USE SIGNAL ;
    - c1_q1 ( c1_f1 QN ) ( c1_f2 SI ) ( c1_f2 D ) + USE SIGNAL ;
    - c1_q2 ( c1_f2 QN ) ( out_buf1 A ) ( PIN egress_data[0] ) + USE SIGNAL ;
    - scan_out[1] ( out_buf1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - link_data[0] ( PIN link_data[0] ) ( c0_f0 D ) + USE SIGNAL ;
    - nand_out ( nand0 Y ) ( u_gate ENA ) ( c0_f1 D ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( sync_0 D ) + USE SIGNAL ;
    - sync_q0 ( sync_0 QN ) ( sync_1 D ) + USE SIGNAL ;
    - sync_q1 ( sync_1 QN ) ( nand0 B ) + USE SIGNAL ;
    - link_valid[0] ( PIN link_valid[0] ) + USE SIGNAL ;
    - link_data[1] ( PIN link_data[1] ) + USE SIGNAL ;
    - link_valid[1] ( PIN link_valid[1] ) + USE SIGNAL ;
    - link_data[2] ( PIN link_data[2] ) + USE SIGNAL ;
    - link_data[3] ( PIN link_data[3] ) + USE SIGNAL ;
    - egress_valid[0] ( PIN egress_valid[0] ) + USE SIGNAL ;
    - egress_data[1] ( PIN egress_data[1] ) + USE SIGNAL ;
    - egress_valid[1] ( PIN egress_valid[1] ) + USE SIGNAL ;
    - egress_data[2] ( PIN egress_data[2] ) + USE SIGNAL ;
    - egress_data[3] ( PIN egress_data[3] ) + USE SIGNAL ;
    - spare_r00_low ( spare_r00_tie0 L ) ( spare_r00_flop0 D ) ( spare_r00_flop0 SE )
      ( spare_r00_flop0 SI ) ( spare_r00_gate0 CLK ) ( spare_r00_gate0 ENA ) ( spare_r00_gate0 SE )
      ( spare_r00_inv0 A ) + USE SIGNAL ;
END NETS
END DESIGN
