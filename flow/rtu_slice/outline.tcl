# Frozen from the first placement of the revised merge pipeline (210.82 x 211.68 um die).
set core_width 206.496
set core_height 207.360
