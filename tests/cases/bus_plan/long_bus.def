VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bus_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 400000 ) ;
COMPONENTS 6 ;
    - u_src.q\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 100320 102060 ) N ;
    - u_src.q\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 100320 105840 ) FS ;
    - repeater_0 sg13g2_buf_1 + PLACED ( 800160 102060 ) N ;
    - repeater_1 sg13g2_buf_1 + PLACED ( 800160 105840 ) FS ;
    - _000010_ sg13g2_nand2_1 + PLACED ( 1600320 102060 ) N ;
    - _000011_ sg13g2_nand2_1 + PLACED ( 1600320 105840 ) FS ;
END COMPONENTS
NETS 5 ;
    - clk ( u_src.q\[0\]$_DFF_P_ CLK ) ( u_src.q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - u_src.q\[0\] ( u_src.q\[0\]$_DFF_P_ Q ) ( repeater_0 A ) + USE SIGNAL
      + ROUTED Metal3 ( 112800 103950 ) ( 800640 * ) ;
    - u_src.q\[1\] ( u_src.q\[1\]$_DFF_P_ Q ) ( repeater_1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 112800 107730 ) ( 800640 * ) ;
    - net1 ( repeater_0 X ) ( _000010_ A ) + USE SIGNAL
      + ROUTED Metal5 ( 801600 103950 ) ( 1600800 * ) ;
    - net2 ( repeater_1 X ) ( _000011_ A ) + USE SIGNAL
      + ROUTED Metal5 ( 801600 107730 ) ( 1600800 * ) ;
END NETS
END DESIGN
