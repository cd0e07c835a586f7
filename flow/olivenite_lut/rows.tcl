# a rail within 3 um of a slice gets no via from the TopMetal1 straps, which stop short of the slice
# edge, so those rows are cut
cut_rows -halo_width_x 0 -halo_width_y 3.0
