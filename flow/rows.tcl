# ROWS
# Rows are cut 5 um beside every macro, which empties the gaps in the strips,
# and 30 um above and below, where the halos lie.
cut_rows -halo_width_x 5.0 -halo_width_y 30.0
