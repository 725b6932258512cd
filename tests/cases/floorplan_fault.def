VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 142128 88830 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2552 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 2160 86400 N DO 2552 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
- u_zs_b0_h0.u_macro fakeregfile_128x64 + FIXED ( 21718 2160 ) N ;
- u_zs_b0_h1.u_macro fakeregfile_128x64 + FIXED ( 30078 2160 ) FN ;
- u_color_b0_h0.u_macro fakeregfile_128x64 + FIXED ( 52822 2160 ) N ;
- u_color_b0_h1.u_macro fakeregfile_128x64 + FIXED ( 61182 2160 ) FN ;
- u_zs_b1_h0.u_macro fakeregfile_128x64 + FIXED ( 82144 2160 ) N ;
- u_zs_b1_h1.u_macro fakeregfile_128x64 + FIXED ( 90504 2160 ) FN ;
- u_color_b1_h0.u_macro fakeregfile_128x64 + FIXED ( 113248 2160 ) FN ;
- u_color_b1_h1.u_macro fakeregfile_128x64 + FIXED ( 121608 2160 ) N ;
- stray_inverter INVx1_ASAP7_75t_L + PLACED ( 20790 20250 ) N ;
- chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 80190 ) N ;
- chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 5400 80190 ) N ;
- chain0_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 6800 80190 ) N ;
- chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 12000 80190 ) N ;
- chain2_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 80190 ) N ;
- chain3_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 28000 80190 ) N ;
- chain4_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 36000 80190 ) N ;
- chain5_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 44000 80190 ) N ;
- chain6_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 52000 80190 ) N ;
- chain7_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 80190 ) N ;
- chain8_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 68000 80190 ) N ;
- chain9_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 76000 80190 ) N ;
- chain10_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 84000 80190 ) N ;
- chain11_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 92000 80190 ) N ;
- chain12_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 80190 ) N ;
- chain13_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 108000 80190 ) N ;
- chain14_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 116000 80190 ) N ;
- chain15_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 124000 80190 ) N ;
END COMPONENTS
PINS 37 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 4000 88818 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 5000 88818 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 12000 88818 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 13000 88818 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 20000 88818 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 21000 88818 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 28000 88818 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 29000 88818 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 36000 88818 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 37000 88818 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 44000 88818 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 45000 88818 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 52000 88818 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 53000 88818 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 60000 88818 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 61000 88818 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 68000 88818 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 69000 88818 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 76000 88818 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 77000 88818 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 84000 88818 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 85000 88818 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 92000 88818 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 93000 88818 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 100000 88818 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 101000 88818 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 108000 88818 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 109000 88818 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 116000 88818 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 117000 88818 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 124000 88818 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 125000 88818 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 -12 ) ( 12 12 )
    + FIXED ( 71064 88818 ) N ;
- w_quad_valid + NET w_quad_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + FIXED ( 12 40000 ) N ;
- w_quad_data[0] + NET w_quad_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + FIXED ( 12 85000 ) N ;
- e_pix_valid + NET e_pix_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + FIXED ( 12 30000 ) N ;
- n_occl_valid + NET n_occl_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + FIXED ( 60000 12 ) N ;
END PINS
NETS 34 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) ;
- chain0_flop0_q ( chain0_flop0 QN ) ( chain0_flop1 SI ) ;
- chain0_flop1_q ( chain0_flop1 QN ) ( chain0_flop2 SI ) ;
- scan_out[0] ( chain0_flop2 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) ;
- scan_out[1] ( chain1_flop0 QN ) ( PIN scan_out[1] ) + ROUTED M8 ( 5000 80000 ) ( 5000 88000 ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) ;
- scan_out[2] ( chain2_flop0 QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) ;
- scan_out[3] ( chain3_flop0 QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SI ) ;
- scan_out[4] ( chain4_flop0 QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SI ) ;
- scan_out[5] ( chain5_flop0 QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SI ) ;
- scan_out[6] ( chain6_flop0 QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) ;
- scan_out[7] ( chain7_flop0 QN ) ( PIN scan_out[7] ) ;
- scan_in[8] ( PIN scan_in[8] ) ( chain8_flop0 SI ) ;
- scan_out[8] ( chain8_flop0 QN ) ( PIN scan_out[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ( chain9_flop0 SI ) ;
- scan_out[9] ( chain9_flop0 QN ) ( PIN scan_out[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ( chain10_flop0 SI ) ;
- scan_out[10] ( chain10_flop0 QN ) ( PIN scan_out[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( chain11_flop0 SI ) ;
- scan_out[11] ( chain11_flop0 QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( chain12_flop0 SI ) ;
- scan_out[12] ( chain12_flop0 QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( chain13_flop0 SI ) ;
- scan_out[13] ( chain13_flop0 QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( chain14_flop0 SI ) ;
- scan_out[14] ( chain14_flop0 QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( chain15_flop0 SI ) ;
- scan_out[15] ( chain15_flop0 QN ) ( PIN scan_out[15] ) ;
END NETS
END DESIGN
