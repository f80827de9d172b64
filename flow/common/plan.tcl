# Slice plan of all levels

# Partition outline: lane and adapt share the height and the M6 bands
set plan(partition_height) 149.04
set plan(partition_margin) 0.54

# M6 bands kept free for the top, as {bottom top} in partition coordinates: three of 260 tracks, a third of the M6 tracks
set plan(bands) {{24.784 41.424} {81.232 97.872} {122.064 138.704}}

# Top outline: strips, channels and the west column
set plan(south_strip) 12.96
set plan(north_strip) 13.50
set plan(channel) 8.64
set plan(east_margin) 1.998
set plan(placement_grid) 0.432

# Largest share of SLVT cells at each level, in percent
set plan(slvt_cap) 32.0
