VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN client_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500 1500 ) ;
COMPONENTS 9 ;
    - core_buffer BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - rx_buffer BUFx4_ASAP7_75t_L + PLACED ( 100 0 ) N ;
    - lane_first_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 200 0 ) N ;
    - lane_second_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 300 0 ) N ;
    - cfg_first_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 400 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 500 0 ) N ;
    - cfg_second_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 600 0 ) N ;
    - cfg_third_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 700 0 ) N ;
    - link_buffer BUFx2_ASAP7_75t_SL + PLACED ( 800 0 ) N ;
END COMPONENTS
END DESIGN
