VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 1080 ) N ;
    - u_core.flag_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 2592 ) N ;
    - spare_nand2_0 NAND2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 2160 ) N ;
    - spare_buffer_0 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - flag_out + NET flag_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_core.flag_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - _001_ ( u_core.flag_q\[0\]$_DFF_P_ QN ) ( _101_ A ) ( _101_ B ) + USE SIGNAL
      + ROUTED M2 ( 1200 1100 ) ( 2200 * )
      NEW M1 ( 2200 1100 ) VIA12 ;
    - _002_ ( _101_ Y ) ( _102_ A ) + USE SIGNAL ;
    - flag_out ( PIN flag_out ) ( _102_ Y ) ( u_core.flag_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - spare_low ( spare_nand2_0 A ) ( spare_nand2_0 B ) ( spare_buffer_0 A ) + USE SIGNAL ;
    - spare_out ( spare_nand2_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
