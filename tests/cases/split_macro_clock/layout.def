VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN split_macro_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;

COMPONENTS 13 ;
    - u_good RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 20000 20000 ) N ;
    - u_split RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 520000 20000 ) N ;
    - u_tree RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 1020000 20000 ) N ;
    - u_open RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 20000 520000 ) N ;
    - u_tied RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 520000 520000 ) N ;
    - sram_clock_buffer_0 sg13g2_buf_8 + UNPLACED ;
    - sram_clock_buffer_1 sg13g2_buf_8 + UNPLACED ;
    - sram_clock_buffer_2 sg13g2_buf_8 + UNPLACED ;
    - tree_buffer_0 sg13g2_buf_8 + UNPLACED ;
    - tree_buffer_1 sg13g2_buf_8 + UNPLACED ;
    - flop_0 sg13g2_dfrbpq_1 + UNPLACED ;
    - flop_1 sg13g2_dfrbpq_1 + UNPLACED ;
    - tie_0 sg13g2_tielo + UNPLACED ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 9 ;
    - clk ( PIN clk ) ( sram_clock_buffer_0 A ) ( sram_clock_buffer_1 A ) ( sram_clock_buffer_2 A )
      ( tree_buffer_0 A ) ( tree_buffer_1 A ) + USE CLOCK ;
    - sram_clock_0 ( sram_clock_buffer_0 X ) ( u_good A_CLK ) ( u_good B_CLK ) ( u_good A_BIST_CLK )
      ( u_good B_BIST_CLK ) + USE CLOCK ;
    - sram_clock_1 ( sram_clock_buffer_1 X ) ( u_split A_CLK ) ( u_split B_CLK ) ( u_split A_BIST_CLK ) + USE CLOCK ;
    - sram_clock_2 ( sram_clock_buffer_2 X ) ( u_open A_CLK ) + USE CLOCK ;
    - clknet_leaf_0 ( tree_buffer_0 X ) ( u_split B_BIST_CLK ) ( flop_0 CLK ) + USE CLOCK ;
    - clknet_leaf_1 ( tree_buffer_1 X ) ( u_tree A_CLK ) ( u_tree A_BIST_CLK ) ( flop_1 CLK ) + USE CLOCK ;
    - tie_net_0 ( tie_0 L_LO ) ( u_tied A_CLK ) ( u_tied A_BIST_CLK ) + USE SIGNAL ;
    - flop_0_q ( flop_0 Q ) ( flop_1 D ) + USE SIGNAL ;
    - flop_1_q ( flop_1 Q ) ( flop_0 D ) + USE SIGNAL ;
END NETS

END DESIGN
