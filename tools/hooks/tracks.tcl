# The kit's tracks moved onto the grid of the rows and sites.
align_tracks
