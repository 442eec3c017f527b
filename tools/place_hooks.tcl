# after global placement: the floorplan gave each tie load its own cell, and neighbours now share one
share_tie_cells sg13g2_tiehi/L_HI -max_fanout 16
share_tie_cells sg13g2_tielo/L_LO -max_fanout 16
