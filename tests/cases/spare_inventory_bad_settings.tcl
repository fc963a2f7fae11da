# Lane spare settings for the bad inventory

# Kept apart from the lane's flow settings, so that a change of the flow's
# cluster mix leaves the planted faults and their count as they are.
set spare_kinds {
    sg13g2_sdfrbpq_1 1
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_inv_1     1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_a22oi_1   1
    sg13g2_mux2_1    1
}
set spare_tie_master      sg13g2_tielo
set spare_tie_high_master sg13g2_tiehi
set spare_tie_fanout 8
set spare_flop_ties {D low RESET_B high}
set spare_prefix     lane_spare
set spare_clusters_least 10
