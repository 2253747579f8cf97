VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bus_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 400000 ) ;
COMPONENTS 8 ;
    - u_src.q\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 100320 102060 ) N ;
    - u_src.q\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 100320 105840 ) FS ;
    - u_station.q\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 850080 102060 ) N ;
    - u_station.q\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 850080 105840 ) FS ;
    - repeater_0 sg13g2_buf_1 + PLACED ( 1200000 102060 ) N ;
    - repeater_1 sg13g2_buf_1 + PLACED ( 1200000 105840 ) FS ;
    - _000010_ sg13g2_nand2_1 + PLACED ( 1600320 102060 ) N ;
    - _000011_ sg13g2_nand2_1 + PLACED ( 1600320 105840 ) FS ;
END COMPONENTS
NETS 7 ;
    - clk ( u_src.q\[0\]$_DFF_P_ CLK ) ( u_src.q\[1\]$_DFF_P_ CLK ) ( u_station.q\[0\]$_DFF_P_ CLK )
      ( u_station.q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - u_src.q\[0\] ( u_src.q\[0\]$_DFF_P_ Q ) ( u_station.q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal3 ( 112800 103950 ) ( 851040 * ) ;
    - u_src.q\[1\] ( u_src.q\[1\]$_DFF_P_ Q ) ( u_station.q\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal3 ( 112800 107730 ) ( 851040 * ) ;
    - u_station.q\[0\] ( u_station.q\[0\]$_DFF_P_ Q ) ( repeater_0 A ) + USE SIGNAL
      + ROUTED Metal4 ( 862560 103950 ) ( 1200480 * ) ;
    - u_station.q\[1\] ( u_station.q\[1\]$_DFF_P_ Q ) ( repeater_1 A ) + USE SIGNAL
      + ROUTED Metal4 ( 862560 107730 ) ( 1200480 * ) ;
    - net1 ( repeater_0 X ) ( _000010_ A ) + USE SIGNAL
      + ROUTED Metal5 ( 1201440 103950 ) ( 1600800 * ) ;
    - net2 ( repeater_1 X ) ( _000011_ A ) + USE SIGNAL
      + ROUTED Metal5 ( 1201440 107730 ) ( 1600800 * ) ;
END NETS
END DESIGN
