# The kit's recommended rule TM2.bR, which its main deck leaves out unless
# asked for: TopMetal2 beside a line 5 um wide or more keeps 5 um from it
# over a run of more than 50 um.
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
flat

# LAYERS
top_metal2 = input(134, 0)
edge_seal = input(39, 0)

# WIDE LINES
metal = top_metal2.outside(edge_seal)
wide = metal.sized(-2.5.um).sized(2.5.um)

# SPACE BESIDE THEM
# The wide lines are a copy of the metal, which would shield every pair.
beside = metal.separation(wide, 5.0.um, projection, transparent, projection_limits(50.001.um, nil))
beside.polygons.merged.output("TM2.bR", "TopMetal2 space beside a line 5 um wide or more, over a run of more than 50 um, at least 5.0 um")
