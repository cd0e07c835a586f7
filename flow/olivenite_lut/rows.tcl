# A rail within 3 um of a slice gets no via from the TopMetal1 straps, which stop short of the slice
# edge, so those rows are cut. The rows also stop at the 4 um placement halo beside a slice, because
# a Metal1 rail that runs up to the slice edge touches the slice's obstruction.
cut_rows -halo_width_x 4.0 -halo_width_y 3.0
