VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN client_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 25 ;
    - u_logic0 LOGIC_T + PLACED ( 2000 5000 ) N ;
    - u_logic1 LOGIC_T + PLACED ( 34000 5000 ) N ;
    - u_logic2 LOGIC_T + PLACED ( 66000 5000 ) N ;
    - u_logic3 LOGIC_T + PLACED ( 2000 16000 ) N ;
    - u_logic4 LOGIC_T + PLACED ( 34000 16000 ) N ;
    - u_logic5 LOGIC_T + PLACED ( 66000 16000 ) N ;
    - u_logic6 LOGIC_T + PLACED ( 2000 27000 ) N ;
    - u_logic7 LOGIC_T + PLACED ( 34000 27000 ) N ;
    - u_logic8 LOGIC_T + PLACED ( 66000 27000 ) N ;
    - u_logic9 LOGIC_T + PLACED ( 2000 38000 ) N ;
    - tap0 TAP_T + PLACED ( 500 500 ) N ;
    - fill0 FILL_T + PLACED ( 60000 1000 ) N ;
    - u_rx_gate ICG_T + PLACED ( 40000 45000 ) N ;
    - u_core_buf INVx1_T + PLACED ( 50000 2000 ) N ;
    - g_chain0.value SDFF_T + PLACED ( 5000 48000 ) FS ;
    - g_chain1.value SDFF_T + PLACED ( 13000 48000 ) FS ;
    - g_chain2.value SDFF_T + PLACED ( 21000 48000 ) FS ;
    - g_chain3.value SDFF_T + PLACED ( 29000 48000 ) FS ;
    - g_chain4.value SDFF_T + PLACED ( 37000 48000 ) FS ;
    - g_chain5.value SDFF_T + PLACED ( 45000 48000 ) FS ;
    - g_chain6.value SDFF_T + PLACED ( 53000 48000 ) FS ;
    - g_chain7.value SDFF_T + PLACED ( 61000 48000 ) FS ;
    - g_chain8.value SDFF_T + PLACED ( 69000 2000 ) FS ;
    - g_chain9.value SDFF_T + PLACED ( 77000 2000 ) FS ;
    - g_chain10.value SDFF_T + PLACED ( 85000 2000 ) FS ;
END COMPONENTS
PINS 37 ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 50000 ) N ;
    - lane_data[1] + NET lane_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12000 50000 ) N ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 14000 50000 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 16000 50000 ) N ;
    - rx_rst_n + NET rx_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 18000 50000 ) N ;
    - gfp_valid + NET gfp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 0 ) N ;
    - gfp_data[0] + NET gfp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21500 0 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 23000 0 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 24500 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 26000 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 27500 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 29000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30500 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 32000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 33500 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 36500 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 38000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39500 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 41000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42500 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 44000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 45500 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 47000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 48500 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 51500 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 53000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 54500 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 56000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 57500 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 59000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60500 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 62000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 63500 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 1000 )
        + FIXED ( 50000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 1000 )
        + FIXED ( 55000 25000 ) N ;
END PINS
NETS 34 ;
    - lane_data[0] ( PIN lane_data[0] ) ( u_logic0 A ) + USE SIGNAL ;
    - lane_data[1] ( PIN lane_data[1] ) ( u_logic0 A ) + USE SIGNAL ;
    - lane_valid[0] ( PIN lane_valid[0] ) ( u_logic0 A ) + USE SIGNAL ;
    - gfp_valid ( PIN gfp_valid ) ( u_logic0 A ) + USE SIGNAL ;
    - gfp_data[0] ( PIN gfp_data[0] ) ( u_logic0 A ) + USE SIGNAL ;
    - cfg_valid ( PIN cfg_valid ) ( u_logic0 A ) + USE SIGNAL ;
    - cfg_ack ( PIN cfg_ack ) ( u_logic0 A ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( u_rx_gate CLK ) ( g_chain0.value CLK ) ( g_chain1.value CLK ) ( g_chain2.value CLK ) ( g_chain3.value CLK ) + USE SIGNAL ;
    - rx_gated ( u_rx_gate GCLK ) ( g_chain4.value CLK ) ( g_chain5.value CLK ) ( g_chain6.value CLK ) ( g_chain7.value CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_core_buf A ) + USE SIGNAL ;
    - core_clk_n ( u_core_buf Y ) ( g_chain8.value CLK ) ( g_chain9.value CLK ) ( g_chain10.value CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_rx_gate SE ) ( g_chain0.value SE ) ( g_chain1.value SE ) ( g_chain2.value SE ) ( g_chain3.value SE ) ( g_chain4.value SE ) ( g_chain5.value SE ) ( g_chain6.value SE ) ( g_chain7.value SE ) ( g_chain8.value SE ) ( g_chain9.value SE ) ( g_chain10.value SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_chain0.value SI ) + USE SIGNAL ;
    - scan_out[0] ( g_chain0.value QN ) ( PIN scan_out[0] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_chain1.value SI ) + USE SIGNAL ;
    - scan_out[1] ( g_chain1.value QN ) ( PIN scan_out[1] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( g_chain2.value SI ) + USE SIGNAL ;
    - scan_out[2] ( g_chain2.value QN ) ( PIN scan_out[2] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( g_chain3.value SI ) + USE SIGNAL ;
    - scan_out[3] ( g_chain3.value QN ) ( PIN scan_out[3] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( g_chain4.value SI ) + USE SIGNAL ;
    - scan_out[4] ( g_chain4.value QN ) ( PIN scan_out[4] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( g_chain5.value SI ) + USE SIGNAL ;
    - scan_out[5] ( g_chain5.value QN ) ( PIN scan_out[5] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( g_chain6.value SI ) + USE SIGNAL ;
    - scan_out[6] ( g_chain6.value QN ) ( PIN scan_out[6] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( g_chain7.value SI ) + USE SIGNAL ;
    - scan_out[7] ( g_chain7.value QN ) ( PIN scan_out[7] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( g_chain8.value SI ) + USE SIGNAL ;
    - scan_out[8] ( g_chain8.value QN ) ( PIN scan_out[8] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( g_chain9.value SI ) + USE SIGNAL ;
    - scan_out[9] ( g_chain9.value QN ) ( PIN scan_out[9] ) ( u_logic1 B ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( g_chain10.value SI ) + USE SIGNAL ;
    - scan_out[10] ( g_chain10.value QN ) ( PIN scan_out[10] ) ( u_logic1 B ) + USE SIGNAL ;
END NETS
END DESIGN
