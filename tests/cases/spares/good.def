# two spare groups with their ties, three flip-flops and the clock, reset and scan_en buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 45360 ) ;
ROW ROW_1 CoreSite 0 3780 FS DO 500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 500 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 500 BY 1 STEP 480 0 ;
ROW ROW_6_0 CoreSite 0 22680 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_6_1 CoreSite 144000 22680 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_7_0 CoreSite 0 26460 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_7_1 CoreSite 144000 26460 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_8_0 CoreSite 0 30240 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_8_1 CoreSite 144000 30240 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_9_0 CoreSite 0 34020 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_9_1 CoreSite 144000 34020 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_10_0 CoreSite 0 37800 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_10_1 CoreSite 144000 37800 N DO 200 BY 1 STEP 480 0 ;
TRACKS X 240 DO 625 STEP 480 LAYER Metal1 ;
TRACKS Y 210 DO 108 STEP 420 LAYER Metal1 ;
COMPONENTS 50 ;
    - FILLER_1_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 0 3780 ) FS ;
    - FILLER_1_2 sg13g2_fill_1 + SOURCE DIST + PLACED ( 960 3780 ) FS ;
    - clkbuf_0_clk_core sg13g2_buf_4 + SOURCE TIMING + PLACED ( 96000 15120 ) N ;
    - reset_buffer_0 sg13g2_buf_2 + PLACED ( 100800 15120 ) N ;
    - scan_en_buffer_0 sg13g2_buf_2 + PLACED ( 105600 15120 ) N ;
    - reg_0 sg13g2_sdfrbpq_1 + PLACED ( 48000 18900 ) FS ;
    - _10_ sg13g2_nand2_1 + PLACED ( 67200 18900 ) FS ;
    - reg_1 sg13g2_sdfrbpq_1 + PLACED ( 72000 18900 ) FS ;
    - _11_ sg13g2_inv_1 + PLACED ( 96000 18900 ) FS ;
    - reg_2 sg13g2_sdfrbpq_1 + PLACED ( 120000 18900 ) FS ;
    - spare_0_0_inv_2 sg13g2_inv_2 + FIXED ( 20160 7560 ) N ;
    - spare_0_1_inv_2 sg13g2_inv_2 + FIXED ( 22080 7560 ) N ;
    - spare_0_2_nand2_1 sg13g2_nand2_1 + FIXED ( 24000 7560 ) N ;
    - spare_0_3_nand2_1 sg13g2_nand2_1 + FIXED ( 25920 7560 ) N ;
    - spare_0_4_nor2_1 sg13g2_nor2_1 + FIXED ( 27840 7560 ) N ;
    - spare_0_5_nor2_1 sg13g2_nor2_1 + FIXED ( 29760 7560 ) N ;
    - spare_0_6_a21oi_1 sg13g2_a21oi_1 + FIXED ( 31680 7560 ) N ;
    - spare_0_7_o21ai_1 sg13g2_o21ai_1 + FIXED ( 34080 7560 ) N ;
    - spare_0_8_mux2_1 sg13g2_mux2_1 + FIXED ( 36480 7560 ) N ;
    - spare_0_9_mux2_1 sg13g2_mux2_1 + FIXED ( 41280 7560 ) N ;
    - spare_0_10_mux2_1 sg13g2_mux2_1 + FIXED ( 46080 7560 ) N ;
    - spare_0_11_xor2_1 sg13g2_xor2_1 + FIXED ( 50880 7560 ) N ;
    - spare_0_12_buf_4 sg13g2_buf_4 + FIXED ( 54720 7560 ) N ;
    - spare_0_13_antennanp sg13g2_antennanp + FIXED ( 58560 7560 ) N ;
    - spare_0_14_antennanp sg13g2_antennanp + FIXED ( 60000 7560 ) N ;
    - spare_0_15_sdfrbpq_1 sg13g2_sdfrbpq_1 + FIXED ( 61440 7560 ) N ;
    - spare_0_tie0 sg13g2_tielo + FIXED ( 78240 7560 ) N ;
    - spare_0_tie1 sg13g2_tielo + FIXED ( 80160 7560 ) N ;
    - spare_0_tie2 sg13g2_tielo + FIXED ( 82080 7560 ) N ;
    - spare_0_tie3 sg13g2_tielo + FIXED ( 84000 7560 ) N ;
    - spare_1_0_inv_2 sg13g2_inv_2 + FIXED ( 160320 30240 ) N ;
    - spare_1_1_inv_2 sg13g2_inv_2 + FIXED ( 162240 30240 ) N ;
    - spare_1_2_nand2_1 sg13g2_nand2_1 + FIXED ( 164160 30240 ) N ;
    - spare_1_3_nand2_1 sg13g2_nand2_1 + FIXED ( 166080 30240 ) N ;
    - spare_1_4_nor2_1 sg13g2_nor2_1 + FIXED ( 168000 30240 ) N ;
    - spare_1_5_nor2_1 sg13g2_nor2_1 + FIXED ( 169920 30240 ) N ;
    - spare_1_6_a21oi_1 sg13g2_a21oi_1 + FIXED ( 171840 30240 ) N ;
    - spare_1_7_o21ai_1 sg13g2_o21ai_1 + FIXED ( 174240 30240 ) N ;
    - spare_1_8_mux2_1 sg13g2_mux2_1 + FIXED ( 176640 30240 ) N ;
    - spare_1_9_mux2_1 sg13g2_mux2_1 + FIXED ( 181440 30240 ) N ;
    - spare_1_10_mux2_1 sg13g2_mux2_1 + FIXED ( 186240 30240 ) N ;
    - spare_1_11_xor2_1 sg13g2_xor2_1 + FIXED ( 191040 30240 ) N ;
    - spare_1_12_buf_4 sg13g2_buf_4 + FIXED ( 194880 30240 ) N ;
    - spare_1_13_antennanp sg13g2_antennanp + FIXED ( 198720 30240 ) N ;
    - spare_1_14_antennanp sg13g2_antennanp + FIXED ( 200160 30240 ) N ;
    - spare_1_15_sdfrbpq_1 sg13g2_sdfrbpq_1 + FIXED ( 201600 30240 ) N ;
    - spare_1_tie0 sg13g2_tielo + FIXED ( 218400 30240 ) N ;
    - spare_1_tie1 sg13g2_tielo + FIXED ( 220320 30240 ) N ;
    - spare_1_tie2 sg13g2_tielo + FIXED ( 222240 30240 ) N ;
    - spare_1_tie3 sg13g2_tielo + FIXED ( 224160 30240 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 96240 500 ) N ;
    - clk_stream + NET clk_stream + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 120240 500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 101040 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 105840 500 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 48240 500 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 67440 500 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 136560 500 ) N ;
END PINS
NETS 23 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( reg_0 CLK ) ( reg_1 CLK ) ( spare_0_15_sdfrbpq_1 CLK )
      ( spare_1_15_sdfrbpq_1 CLK ) + USE CLOCK ;
    - clk_stream ( PIN clk_stream ) ( reg_2 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( reset_buffer_0 A ) + USE SIGNAL ;
    - rst_core ( reset_buffer_0 X ) ( reg_0 RESET_B ) ( reg_1 RESET_B ) ( reg_2 RESET_B ) ( spare_0_15_sdfrbpq_1 RESET_B )
      ( spare_1_15_sdfrbpq_1 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer_0 A ) + USE SIGNAL ;
    - scan_en_0 ( scan_en_buffer_0 X ) ( reg_0 SCE ) ( reg_1 SCE ) ( reg_2 SCE ) ( spare_0_15_sdfrbpq_1 SCE )
      ( spare_1_15_sdfrbpq_1 SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( reg_0 SCD ) + USE SIGNAL ;
    - q0 ( reg_0 Q ) ( reg_1 SCD ) ( _11_ A ) + USE SIGNAL ;
    - q1 ( reg_1 Q ) ( reg_2 SCD ) ( _10_ B ) + USE SIGNAL ;
    - scan_out ( reg_2 Q ) ( PIN scan_out ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( _10_ A ) + USE SIGNAL ;
    - d0 ( _10_ Y ) ( reg_0 D ) + USE SIGNAL
      + ROUTED Metal2 ( 64085 20160 ) ( 67685 * )
      NEW Metal1 ( 64085 20160 ) Via1_XY
      NEW Metal1 ( 67685 20160 ) Via1_XY ;
    - d1 ( _11_ Y ) ( reg_1 D ) ( reg_2 D ) + USE SIGNAL ;
    - spare_0_tie0 ( spare_0_tie0 L_LO ) ( spare_0_0_inv_2 A ) ( spare_0_1_inv_2 A ) ( spare_0_2_nand2_1 A )
      ( spare_0_2_nand2_1 B ) ( spare_0_3_nand2_1 A ) ( spare_0_3_nand2_1 B ) ( spare_0_4_nor2_1 A )
      ( spare_0_4_nor2_1 B ) + USE SIGNAL ;
    - spare_0_tie1 ( spare_0_tie1 L_LO ) ( spare_0_5_nor2_1 A ) ( spare_0_5_nor2_1 B ) ( spare_0_6_a21oi_1 A1 )
      ( spare_0_6_a21oi_1 A2 ) ( spare_0_6_a21oi_1 B1 ) ( spare_0_7_o21ai_1 A1 ) ( spare_0_7_o21ai_1 A2 )
      ( spare_0_7_o21ai_1 B1 ) + USE SIGNAL ;
    - spare_0_tie2 ( spare_0_tie2 L_LO ) ( spare_0_8_mux2_1 A0 ) ( spare_0_8_mux2_1 A1 ) ( spare_0_8_mux2_1 S )
      ( spare_0_9_mux2_1 A0 ) ( spare_0_9_mux2_1 A1 ) ( spare_0_9_mux2_1 S ) ( spare_0_10_mux2_1 A0 )
      ( spare_0_10_mux2_1 A1 ) + USE SIGNAL ;
    - spare_0_tie3 ( spare_0_tie3 L_LO ) ( spare_0_10_mux2_1 S ) ( spare_0_11_xor2_1 A ) ( spare_0_11_xor2_1 B )
      ( spare_0_12_buf_4 A ) ( spare_0_15_sdfrbpq_1 D ) ( spare_0_15_sdfrbpq_1 SCD ) + USE SIGNAL ;
    - spare_0_12_x ( spare_0_12_buf_4 X ) + USE SIGNAL ;
    - spare_1_tie0 ( spare_1_tie0 L_LO ) ( spare_1_0_inv_2 A ) ( spare_1_1_inv_2 A ) ( spare_1_2_nand2_1 A )
      ( spare_1_2_nand2_1 B ) ( spare_1_3_nand2_1 A ) ( spare_1_3_nand2_1 B ) ( spare_1_4_nor2_1 A )
      ( spare_1_4_nor2_1 B ) + USE SIGNAL ;
    - spare_1_tie1 ( spare_1_tie1 L_LO ) ( spare_1_5_nor2_1 A ) ( spare_1_5_nor2_1 B ) ( spare_1_6_a21oi_1 A1 )
      ( spare_1_6_a21oi_1 A2 ) ( spare_1_6_a21oi_1 B1 ) ( spare_1_7_o21ai_1 A1 ) ( spare_1_7_o21ai_1 A2 )
      ( spare_1_7_o21ai_1 B1 ) + USE SIGNAL ;
    - spare_1_tie2 ( spare_1_tie2 L_LO ) ( spare_1_8_mux2_1 A0 ) ( spare_1_8_mux2_1 A1 ) ( spare_1_8_mux2_1 S )
      ( spare_1_9_mux2_1 A0 ) ( spare_1_9_mux2_1 A1 ) ( spare_1_9_mux2_1 S ) ( spare_1_10_mux2_1 A0 )
      ( spare_1_10_mux2_1 A1 ) + USE SIGNAL ;
    - spare_1_tie3 ( spare_1_tie3 L_LO ) ( spare_1_10_mux2_1 S ) ( spare_1_11_xor2_1 A ) ( spare_1_11_xor2_1 B )
      ( spare_1_12_buf_4 A ) ( spare_1_15_sdfrbpq_1 D ) ( spare_1_15_sdfrbpq_1 SCD ) + USE SIGNAL ;
END NETS
END DESIGN
