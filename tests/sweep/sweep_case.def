VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sweep_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 4320 ) ;
COMPONENTS 7 ;
- g_src INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- pb BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- g_dead2 INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- g_shared INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- g_dead1 AND2x2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
- ff DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- g_dt INVx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
END COMPONENTS
PINS 4 ;
- in_a + NET n_in + DIRECTION INPUT + USE SIGNAL ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- port_o + NET n_port + DIRECTION OUTPUT + USE SIGNAL ;
- q_o + NET n_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
- n_in ( PIN in_a ) ( g_src A ) ( g_shared A ) ( g_dt A ) + USE SIGNAL ;
- n_src ( g_src Y ) ( pb A ) + USE SIGNAL ;
- n_port ( PIN port_o ) ( pb Y ) ( g_dead2 A ) + USE SIGNAL ;
- n_d2 ( g_dead2 Y ) ( g_dead1 A ) + USE SIGNAL ;
- n_sh ( g_shared Y ) ( g_dead1 B ) ( ff D ) + USE SIGNAL ;
- clk ( PIN clk ) ( ff CLK ) + USE CLOCK ;
- n_q ( PIN q_o ) ( ff QN ) + USE SIGNAL ;
- n_cut ( g_dead1 Y ) + USE SIGNAL ;
- n_dt ( g_dt Y ) + USE SIGNAL ;
END NETS
END DESIGN
