# Rows stop 5 um short of every macro. That is the keep-out, and it also
# clears the 2 um gaps between the macros.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0
