# Slice plan of all levels

# Partition outline: lane and adapt share the height and the M6 bands
set plan(partition_height) 149.04
set plan(partition_margin) 0.54

# M6 bands kept free for the top, as {bottom top} in partition coordinates: three of 260 tracks, a third of the M6 tracks
set plan(bands) {{24.784 41.424} {81.232 97.872} {122.064 138.704}}

# Top outline: a 5:2 die, strips, channels and the west column
set plan(slice_width) 438.75
set plan(slice_height) 175.50
set plan(slice_margin) 0.54
set plan(south_strip) 12.96
set plan(north_strip) 13.50
set plan(channel) 8.64
set plan(east_margin) 1.998
set plan(placement_grid) 0.432

# Length of the partitions' and the top's pins from their edge: the top's router needs room to land on a
# partition pin beside the obstructions of the abstract, which the bloat of its shapes runs up to the pins
set plan(pin_length) 0.288

# Largest share of SLVT cells at each level, in percent
set plan(slvt_cap) 32.0

# Top supply mesh on M8 and M9: each rail every 8 um from 10 um inside the core, so that every bump of a rail
# sits on one of its straps. M8 and M9 read 0.4 ohm a square at sign-off, so the mesh is dense and nearly as wide
# as the rules allow (2 um): a 1.6 um strap every 40 um dropped 39 mV from the bumps to the lanes.
set plan(mesh_pitch) 8.0
set plan(mesh_offset) 10.0
set plan(mesh_width) 1.8

# Bump array: each rail every 40 um, VSS 20 um from VDD in both directions, and a feed point every 2 um along
# the M9 strap under each 16 um pad
set plan(bump_pitch) 40.0
set plan(bump_pad) 16.0
set plan(bump_feed_step) 2.0
