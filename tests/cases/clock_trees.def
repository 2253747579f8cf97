VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trees ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 60000 ) ;
COMPONENTS 22 ;
    - flop_0 sg13g2_dfrbp_1 + PLACED ( 10080 7560 ) N ;
    - flop_1 sg13g2_dfrbp_1 + PLACED ( 22080 7560 ) N ;
    - flop_2 sg13g2_dfrbp_1 + PLACED ( 34080 7560 ) N ;
    - flop_3 sg13g2_dfrbp_1 + PLACED ( 46080 7560 ) N ;
    - flop_4 sg13g2_dfrbp_1 + PLACED ( 58080 7560 ) N ;
    - flop_5 sg13g2_dfrbp_1 + PLACED ( 70080 7560 ) N ;
    - flop_6 sg13g2_dfrbp_1 + PLACED ( 82080 7560 ) N ;
    - flop_7 sg13g2_dfrbp_1 + PLACED ( 94080 7560 ) N ;
    - flop_8 sg13g2_dfrbp_1 + PLACED ( 106080 7560 ) N ;
    - flop_9 sg13g2_dfrbp_1 + PLACED ( 118080 7560 ) N ;
    - tree_flop_0 sg13g2_dfrbp_1 + PLACED ( 10080 37800 ) N ;
    - tree_flop_1 sg13g2_dfrbp_1 + PLACED ( 22080 37800 ) N ;
    - tree_flop_2 sg13g2_dfrbp_1 + PLACED ( 34080 37800 ) N ;
    - tree_flop_3 sg13g2_dfrbp_1 + PLACED ( 46080 37800 ) N ;
    - tree_flop_4 sg13g2_dfrbp_1 + PLACED ( 58080 37800 ) N ;
    - tree_flop_5 sg13g2_dfrbp_1 + PLACED ( 70080 37800 ) N ;
    - tree_flop_6 sg13g2_dfrbp_1 + PLACED ( 82080 37800 ) N ;
    - tree_flop_7 sg13g2_dfrbp_1 + PLACED ( 94080 37800 ) N ;
    - tree_flop_8 sg13g2_dfrbp_1 + PLACED ( 106080 37800 ) N ;
    - tree_flop_9 sg13g2_dfrbp_1 + PLACED ( 118080 37800 ) N ;
    - tree_buffer_0 sg13g2_buf_8 + PLACED ( 30240 30240 ) N ;
    - tree_buffer_1 sg13g2_buf_8 + PLACED ( 90240 30240 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 15000 ) N ;
    - tree_clk + NET tree_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 45000 ) N ;
    - idle_clk + NET idle_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 30000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) + USE CLOCK ;
    - tree_clk ( PIN tree_clk ) ( tree_buffer_0 A ) ( tree_buffer_1 A ) + USE CLOCK ;
    - tree_net_0 ( tree_buffer_0 X ) ( tree_flop_0 CLK ) ( tree_flop_1 CLK ) ( tree_flop_2 CLK ) ( tree_flop_3 CLK ) ( tree_flop_4 CLK ) + USE CLOCK ;
    - tree_net_1 ( tree_buffer_1 X ) ( tree_flop_5 CLK ) ( tree_flop_6 CLK ) ( tree_flop_7 CLK ) ( tree_flop_8 CLK ) ( tree_flop_9 CLK ) + USE CLOCK ;
    - idle_clk ( PIN idle_clk ) + USE CLOCK ;
END NETS
END DESIGN
