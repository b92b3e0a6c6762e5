VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skeena_map ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 80000 ) ;
COMPONENTS 43 ;
    - u_partition0 client_partition + PLACED ( 18000 58500 ) N ;
    - u_partition1 client_partition + PLACED ( 88000 58500 ) N ;
    - u_partition2 client_partition + PLACED ( 158000 58500 ) N ;
    - u_partition3 client_partition + PLACED ( 228000 58500 ) N ;
    - u_column0.g_lane\[0\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 18000 1500 ) N ;
    - u_column0.g_lane\[1\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 26400 1500 ) FN ;
    - u_column0.g_lane\[2\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 34800 1500 ) N ;
    - u_column0.g_lane\[3\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 43200 1500 ) FN ;
    - u_column0.g_lane\[4\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 51600 1500 ) N ;
    - u_column0.g_lane\[5\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 60000 1500 ) FN ;
    - u_column0.g_lane\[6\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 68400 1500 ) N ;
    - u_column0.g_lane\[7\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 76800 1500 ) FN ;
    - u_column1.g_lane\[0\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 85200 1500 ) N ;
    - u_column1.g_lane\[1\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 93600 1500 ) FN ;
    - u_column1.g_lane\[2\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 102000 1500 ) N ;
    - u_column1.g_lane\[3\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 110400 1500 ) FN ;
    - u_column1.g_lane\[4\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 118800 1500 ) N ;
    - u_column1.g_lane\[5\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 127200 1500 ) FN ;
    - u_column1.g_lane\[6\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 135600 1500 ) N ;
    - u_column1.g_lane\[7\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 144000 1500 ) FN ;
    - u_column2.g_lane\[0\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 152400 1500 ) N ;
    - u_column2.g_lane\[1\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 160800 1500 ) FN ;
    - u_column2.g_lane\[2\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 169200 1500 ) N ;
    - u_column2.g_lane\[3\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 177600 1500 ) FN ;
    - u_column2.g_lane\[4\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 186000 1500 ) N ;
    - u_column2.g_lane\[5\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 194400 1500 ) FN ;
    - u_column2.g_lane\[6\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 202800 1500 ) N ;
    - u_column2.g_lane\[7\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 211200 1500 ) FN ;
    - u_column3.g_lane\[0\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 219600 1500 ) N ;
    - u_column3.g_lane\[1\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 228000 1500 ) FN ;
    - u_column3.g_lane\[2\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 236400 1500 ) N ;
    - u_column3.g_lane\[3\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 244800 1500 ) FN ;
    - u_column3.g_lane\[4\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 253200 1500 ) N ;
    - u_column3.g_lane\[5\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 261600 1500 ) FN ;
    - u_column3.g_lane\[6\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 270000 1500 ) N ;
    - u_column3.g_lane\[7\].u_sram.u_ram fakeregfile_128x64 + PLACED ( 278400 1500 ) FN ;
    - u_street0 LOGIC_T + PLACED ( 18000 37000 ) N ;
    - u_street1 LOGIC_T + PLACED ( 63000 37000 ) N ;
    - u_street2 LOGIC_T + PLACED ( 108000 37000 ) N ;
    - u_street3 LOGIC_T + PLACED ( 153000 37000 ) N ;
    - u_street4 LOGIC_T + PLACED ( 198000 37000 ) N ;
    - u_street5 LOGIC_T + PLACED ( 243000 37000 ) N ;
    - tap0 TAP_T + PLACED ( 500 40000 ) N ;
END COMPONENTS
PINS 45 ;
    - lane_data0[0] + NET lane_data0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 23000 80000 ) N ;
    - lane_valid0[0] + NET lane_valid0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 25000 80000 ) N ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 27000 80000 ) N ;
    - rx_rst_n0 + NET rx_rst_n0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 29000 80000 ) N ;
    - line_fp0 + NET line_fp0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 23000 0 ) N ;
    - line_data0[0] + NET line_data0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 25000 0 ) N ;
    - line_sof0 + NET line_sof0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 27000 0 ) N ;
    - line_jc_cm0[0] + NET line_jc_cm0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 29000 0 ) N ;
    - lane_data1[0] + NET lane_data1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 93000 80000 ) N ;
    - lane_valid1[0] + NET lane_valid1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 95000 80000 ) N ;
    - rx_clk1 + NET rx_clk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 97000 80000 ) N ;
    - rx_rst_n1 + NET rx_rst_n1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 99000 80000 ) N ;
    - line_fp1 + NET line_fp1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 93000 0 ) N ;
    - line_data1[0] + NET line_data1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 95000 0 ) N ;
    - line_sof1 + NET line_sof1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 97000 0 ) N ;
    - line_jc_cm1[0] + NET line_jc_cm1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 99000 0 ) N ;
    - lane_data2[0] + NET lane_data2[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 163000 80000 ) N ;
    - lane_valid2[0] + NET lane_valid2[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 165000 80000 ) N ;
    - rx_clk2 + NET rx_clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 167000 80000 ) N ;
    - rx_rst_n2 + NET rx_rst_n2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 169000 80000 ) N ;
    - line_fp2 + NET line_fp2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 163000 0 ) N ;
    - line_data2[0] + NET line_data2[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 165000 0 ) N ;
    - line_sof2 + NET line_sof2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 167000 0 ) N ;
    - line_jc_cm2[0] + NET line_jc_cm2[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 169000 0 ) N ;
    - lane_data3[0] + NET lane_data3[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 233000 80000 ) N ;
    - lane_valid3[0] + NET lane_valid3[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 235000 80000 ) N ;
    - rx_clk3 + NET rx_clk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 237000 80000 ) N ;
    - rx_rst_n3 + NET rx_rst_n3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 239000 80000 ) N ;
    - line_fp3 + NET line_fp3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 233000 0 ) N ;
    - line_data3[0] + NET line_data3[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 235000 0 ) N ;
    - line_sof3 + NET line_sof3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 237000 0 ) N ;
    - line_jc_cm3[0] + NET line_jc_cm3[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 239000 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 70000 ) N ;
    - reg_rst_n + NET reg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 68500 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 67000 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 65500 ) N ;
    - reg_ack + NET reg_ack + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 64000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 62500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 61000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 59500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 58000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 56500 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 2000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 1000 )
        + FIXED ( 150000 40000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 1000 )
        + FIXED ( 155000 40000 ) N ;
END PINS
NETS 1 ;
    - reg_req ( PIN reg_req ) ( u_street0 A ) + USE SIGNAL ;
END NETS
END DESIGN
