# release 1.0 die, 468.558 by 187.38 um (87,798.4 um2), over the area limit at a legal aspect
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 468558 187380 ) ;
# first and last row give the core
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 8637 BY 1 STEP 54 0 ;
ROW ROW_685 asap7sc7p5t 1080 186030 FS DO 8637 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_slice0 mini_slice + FIXED ( 5000 5000 ) N ;
    - u_slice1 mini_slice + FIXED ( 43000 5000 ) N ;
    - t0_f0 SDFHx1_ASAP7_75t_L + PLACED ( 30996 45360 ) N ;
    - t0_f1 SDFHx1_ASAP7_75t_L + PLACED ( 32400 45360 ) N ;
    - t1_f0 SDFHx1_ASAP7_75t_L + PLACED ( 30996 45090 ) FS ;
    - t1_f1 SDFHx1_ASAP7_75t_L + PLACED ( 32400 45090 ) FS ;
    - clkbuf BUFx4_ASAP7_75t_L + PLACED ( 30996 45630 ) FS ;
    - ringbuf BUFx4_ASAP7_75t_L + PLACED ( 31428 45630 ) FS ;
    - se_buf BUFx2_ASAP7_75t_L + PLACED ( 32562 45630 ) FS ;
    - in_buf2 BUFx2_ASAP7_75t_L + PLACED ( 32886 45630 ) FS ;
    - out_buf3 BUFx2_ASAP7_75t_L + PLACED ( 33210 45630 ) FS ;
END COMPONENTS
PINS 27 ;
    - link_valid[0] + NET link_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10008 42 ) N ;
    - link_data[0] + NET link_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11016 42 ) N ;
    - link_data[1] + NET link_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12024 42 ) N ;
    - link_valid[1] + NET link_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50016 42 ) N ;
    - link_data[2] + NET link_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51024 42 ) N ;
    - link_data[3] + NET link_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52032 42 ) N ;
    - egress_valid[0] + NET egress_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10008 187338 ) N ;
    - egress_data[0] + NET egress_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11016 187338 ) N ;
    - egress_data[1] + NET egress_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12024 187338 ) N ;
    - egress_valid[1] + NET egress_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50016 187338 ) N ;
    - egress_data[2] + NET egress_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51024 187338 ) N ;
    - egress_data[3] + NET egress_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52032 187338 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 234287 187338 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 235295 187338 ) N ;
    - lookup_req_valid + NET lookup_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 45012 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46020 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47028 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 40008 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 41016 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 42024 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 43032 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 44040 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 45048 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 46056 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 47064 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 48072 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 468516 49080 ) N ;
END PINS
NETS 34 ;
    - core_clk ( PIN core_clk ) ( clkbuf A ) ( u_slice0 core_clk ) ( u_slice1 core_clk ) + USE CLOCK ;
    - clk_core ( clkbuf Y ) ( t0_f0 CLK ) ( t0_f1 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ringbuf A ) + USE CLOCK ;
    - clk_ring ( ringbuf Y ) ( t1_f0 CLK ) ( t1_f1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( se_buf A ) + USE SIGNAL ;
    - se_tree ( se_buf Y ) ( t0_f0 SE ) ( t0_f1 SE ) ( t1_f0 SE ) ( t1_f1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( t0_f0 SI ) + USE SIGNAL ;
    - t0_q0 ( t0_f0 QN ) ( t0_f1 SI ) ( t0_f1 D ) ( u_slice0 chip_time[0] ) ( u_slice1 chip_time[0] ) + USE SIGNAL ;
    - scan_out[0] ( t0_f1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( t1_f0 SI ) + USE SIGNAL ;
    - t1_q0 ( t1_f0 QN ) ( t1_f1 SI ) ( t1_f1 D ) + USE SIGNAL ;
    - scan_out[1] ( t1_f1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( in_buf2 A ) + USE SIGNAL ;
    - si_slice0 ( in_buf2 Y ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( u_slice0 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - so_slice1 ( u_slice1 scan_out[0] ) ( out_buf3 A ) + USE SIGNAL ;
    - scan_out[3] ( out_buf3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - link_valid[0] ( PIN link_valid[0] ) + USE SIGNAL ;
    - link_data[0] ( PIN link_data[0] ) ( t0_f0 D ) + USE SIGNAL ;
    - link_data[1] ( PIN link_data[1] ) + USE SIGNAL ;
    - link_valid[1] ( PIN link_valid[1] ) + USE SIGNAL ;
    - link_data[2] ( PIN link_data[2] ) + USE SIGNAL ;
    - link_data[3] ( PIN link_data[3] ) + USE SIGNAL ;
    - egress_valid[0] ( PIN egress_valid[0] ) + USE SIGNAL ;
    - egress_data[0] ( PIN egress_data[0] ) + USE SIGNAL ;
    - egress_data[1] ( PIN egress_data[1] ) + USE SIGNAL ;
    - egress_valid[1] ( PIN egress_valid[1] ) + USE SIGNAL ;
    - egress_data[2] ( PIN egress_data[2] ) + USE SIGNAL ;
    - egress_data[3] ( PIN egress_data[3] ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - lookup_req_valid ( PIN lookup_req_valid ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
