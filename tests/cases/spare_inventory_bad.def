# Lane spare clusters with planted faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 852480 1081080 ) ;
COMPONENTS 28 ;
    - lane_spare_c00_tielo_0 sg13g2_tielo + PLACED ( 100000 200340 ) N ;
    - lane_spare_c00_tielo_1 sg13g2_tielo + PLACED ( 101920 200340 ) N ;
    - lane_spare_c00_tielo_2 sg13g2_tielo + PLACED ( 103840 200340 ) N ;
    - lane_spare_c00_tiehi_0 sg13g2_tiehi + PLACED ( 105760 200340 ) N ;
    - lane_spare_c00_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 107680 200340 ) N ;
    - lane_spare_c00_nand2_0 sg13g2_nand2_1 + PLACED ( 110560 200340 ) N ;
    - lane_spare_c00_nand2_1 sg13g2_nand2_1 + PLACED ( 113440 200340 ) N ;
    - lane_spare_c00_nor2_0 sg13g2_nor2_1 + PLACED ( 116320 200340 ) N ;
    - lane_spare_c00_nor2_1 sg13g2_nor2_1 + PLACED ( 119200 200340 ) N ;
    - lane_spare_c00_inv_0 sg13g2_inv_1 + PLACED ( 122080 200340 ) N ;
    - lane_spare_c00_a21oi_0 sg13g2_a21oi_1 + PLACED ( 124960 200340 ) N ;
    - lane_spare_c00_o21ai_0 sg13g2_o21ai_1 + PLACED ( 127840 200340 ) N ;
    - lane_spare_c00_a22oi_0 sg13g2_a22oi_1 + PLACED ( 130720 200340 ) N ;
    - lane_spare_c00_mux2_0 sg13g2_mux2_1 + PLACED ( 133600 200340 ) N ;
    - lane_spare_c01_tielo_0 sg13g2_tielo + PLACED ( 500000 600060 ) N ;
    - lane_spare_c01_tielo_1 sg13g2_tielo + PLACED ( 501920 600060 ) N ;
    - lane_spare_c01_tielo_2 sg13g2_tielo + PLACED ( 503840 600060 ) N ;
    - lane_spare_c01_tiehi_0 sg13g2_tiehi + PLACED ( 505760 600060 ) N ;
    - lane_spare_c01_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 507680 600060 ) N ;
    - lane_spare_c01_nand2_0 sg13g2_nand2_1 + PLACED ( 510560 600060 ) N ;
    - lane_spare_c01_nand2_1 sg13g2_nand2_1 + PLACED ( 513440 600060 ) N ;
    - lane_spare_c01_nor2_0 sg13g2_nor2_1 + PLACED ( 516320 600060 ) N ;
    - lane_spare_c01_nor2_1 sg13g2_nor2_1 + PLACED ( 519200 600060 ) N ;
    - lane_spare_c1_inv_0 sg13g2_inv_1 + PLACED ( 522080 600060 ) N ;
    - lane_spare_c01_a21oi_0 sg13g2_a21oi_1 + PLACED ( 524960 600060 ) N ;
    - lane_spare_c01_o21ai_0 sg13g2_o21ai_1 + PLACED ( 527840 600060 ) N ;
    - lane_spare_c01_mux2_0 sg13g2_mux2_1 + PLACED ( 530720 600060 ) N ;
    - u_ctrl_reg sg13g2_dfrbpq_1 + PLACED ( 300000 400140 ) FS ;
END COMPONENTS
NETS 16 ;
    - lane_spare_c00_tie_0 ( lane_spare_c00_tielo_0 L_LO ) ( lane_spare_c00_sdfrbpq_0 D )
      ( lane_spare_c00_nand2_0 A ) ( lane_spare_c00_nand2_0 B ) ( lane_spare_c00_nand2_1 A )
      ( lane_spare_c00_nand2_1 B ) ( lane_spare_c00_nor2_0 A ) ( lane_spare_c00_nor2_0 B )
      ( lane_spare_c00_nor2_1 B ) + USE TIE ;
    - lane_spare_c00_tie_1 ( lane_spare_c00_tielo_1 L_LO ) ( lane_spare_c00_inv_0 A )
      ( lane_spare_c00_a21oi_0 A1 ) ( lane_spare_c00_a21oi_0 A2 ) ( lane_spare_c00_a21oi_0 B1 )
      ( lane_spare_c00_o21ai_0 A1 ) ( lane_spare_c00_o21ai_0 A2 ) ( lane_spare_c00_o21ai_0 B1 )
      ( lane_spare_c00_a22oi_0 A1 ) + USE TIE ;
    - lane_spare_c00_tie_2 ( lane_spare_c00_tielo_2 L_LO ) ( lane_spare_c00_a22oi_0 A2 )
      ( lane_spare_c00_a22oi_0 B1 ) ( lane_spare_c00_a22oi_0 B2 ) ( lane_spare_c00_mux2_0 A0 )
      ( lane_spare_c00_mux2_0 A1 ) + USE TIE ;
    - lane_spare_c00_tie_3 ( lane_spare_c00_tiehi_0 L_HI ) ( lane_spare_c00_sdfrbpq_0 RESET_B ) + USE TIE ;
    - lane_spare_c01_tie_0 ( lane_spare_c01_tielo_0 L_LO ) ( lane_spare_c01_sdfrbpq_0 CLK )
      ( lane_spare_c01_sdfrbpq_0 D ) ( lane_spare_c01_nand2_0 A ) ( lane_spare_c01_nand2_0 B )
      ( lane_spare_c01_nand2_1 A ) ( lane_spare_c01_nand2_1 B ) ( lane_spare_c01_nor2_0 A )
      ( lane_spare_c01_nor2_0 B ) ( lane_spare_c01_nor2_1 A ) + USE TIE ;
    - lane_spare_c01_tie_1 ( lane_spare_c01_tielo_1 L_LO ) ( lane_spare_c01_nor2_1 B ) ( lane_spare_c1_inv_0 A ) ( lane_spare_c01_a21oi_0 A1 )
      ( lane_spare_c01_a21oi_0 A2 ) ( lane_spare_c01_a21oi_0 B1 ) ( lane_spare_c01_o21ai_0 A1 )
      ( lane_spare_c01_o21ai_0 A2 ) + USE TIE ;
    - lane_spare_c01_tie_2 ( lane_spare_c01_tielo_2 L_LO ) ( lane_spare_c01_o21ai_0 B1 )
      ( lane_spare_c01_mux2_0 A0 ) ( lane_spare_c01_mux2_0 A1 ) ( lane_spare_c01_mux2_0 S ) + USE TIE ;
    - lane_spare_c01_tie_3 ( lane_spare_c01_tiehi_0 L_HI ) ( lane_spare_c01_sdfrbpq_0 RESET_B ) + USE TIE ;
    - rxclk ( PIN rxclk ) ( lane_spare_c00_sdfrbpq_0 CLK ) ( u_ctrl_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( lane_spare_c00_sdfrbpq_0 SCE ) ( lane_spare_c01_sdfrbpq_0 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_spare_c00_sdfrbpq_0 SCD ) + USE SIGNAL ;
    - lane_spare_c00_sdfrbpq_0_scan_q ( lane_spare_c00_sdfrbpq_0 Q ) ( lane_spare_c01_sdfrbpq_0 SCD ) + USE SIGNAL ;
    - lane_spare_c01_sdfrbpq_0_scan_q ( lane_spare_c01_sdfrbpq_0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - eco_select ( u_ctrl_reg Q ) ( lane_spare_c00_mux2_0 S ) ( lane_spare_c00_nor2_1 A ) + USE SIGNAL ;
    - eco_fix ( lane_spare_c00_mux2_0 X ) ( u_ctrl_reg D ) + USE SIGNAL ;
    - eco_stray ( lane_spare_c00_nand2_0 Y ) ( u_ctrl_reg RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
