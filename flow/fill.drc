source($input, "edm_chip")
edge_seal = input(39, 0)

# The fill stays inside the seal ring, whose opening is taken from the whole
# layout before the work is cut into tiles.
inside = edge_seal.holes
tiles(250.um)
tile_borders(10.um)
threads(($threads || "1").to_i)
verbose(false)

# LAYERS
activ = input(1, 0)
gatpoly = input(5, 0)
cont = input(6, 0)
nsd_block = input(7, 21)
psd = input(14, 0)
trans = input(26, 0)
salblock = input(28, 0)
nwell = input(31, 0)
nbulay = input(32, 0)
pwell_block = input(46, 21)
no_metal_fill = input(160, 0)
transistors = trans.sized(1.1)

# Band of the given width on both sides of each edge of a layer.
def edge_band(layer, width)
  layer.sized(width) - layer.sized(-width)
end

# ACTIVE AND POLY
# Both fills share one pattern, an active square beside a poly bar, so that
# neither is laid over the other. The keep-outs are the kit's fill rules plus
# 0.1 um. The pattern's 8.4 x 5.0 um step leaves 1.2 um between its shapes
# and gives 38% active and 19% poly where it fits.
active_keepout = activ.sized(0.52) | (gatpoly | cont).sized(1.2) | edge_band(nwell | nbulay, 1.1) |
  edge_band(pwell_block, 1.6) | input(1, 23) | transistors
poly_keepout = (activ | gatpoly | cont | psd | nsd_block | salblock).sized(1.2) |
  edge_band(nwell | nbulay, 1.2) | input(5, 23) | transistors
device_fill = fill_pattern("FEOL_FILL").shape(1, 22, box(0.0, 0.0, 4.0, 4.0)).shape(5, 22, box(5.2, 0.0, 7.2, 4.0))
device_fill.dim(8.4, 5.0)
device_left = (inside - active_keepout - poly_keepout).fill_with_left(device_fill, hstep(8.4), vstep(5.0))

# In what is left, narrow gaps such as those between the rows' wells take
# a smaller pattern.
small_device_fill = fill_pattern("FEOL_FILL_SMALL").shape(1, 22, box(0.0, 0.0, 1.6, 1.6)).shape(5, 22, box(2.8, 0.0, 3.6, 1.6))
small_device_fill.dim(4.8, 2.6)
device_left.fill(small_device_fill, hstep(4.8), vstep(2.6))

# METAL1 TO METAL5
# Squares of 4 um, 1.2 um apart and 0.5 um from wires, then squares of 2 um
# in what is left.
[[8, "M1"], [10, "M2"], [30, "M3"], [50, "M4"], [67, "M5"]].each do |layer_number, name|
  metal = input(layer_number, 0) | input(layer_number, 2)
  keepout = metal.sized(0.5) | input(layer_number, 23) | input(layer_number, 24) | transistors | no_metal_fill
  large = fill_pattern("#{name}_FILL").shape(layer_number, 22, box(0.0, 0.0, 4.0, 4.0))
  large.dim(5.2, 5.2)
  small = fill_pattern("#{name}_FILL_SMALL").shape(layer_number, 22, box(0.0, 0.0, 2.0, 2.0))
  small.dim(3.2, 3.2)
  left = (inside - keepout).fill_with_left(large, hstep(5.2), vstep(5.2))
  left.fill(small, hstep(3.2), vstep(3.2))
end

# TOPMETAL1 AND TOPMETAL2
# Squares of 8 um, 3 um apart and 3.1 um from the straps and pads.
[[126, "TM1"], [134, "TM2"]].each do |layer_number, name|
  metal = input(layer_number, 0) | input(layer_number, 2)
  keepout = metal.sized(3.1) | input(layer_number, 23) | input(layer_number, 24) | no_metal_fill
  square = fill_pattern("#{name}_FILL").shape(layer_number, 22, box(0.0, 0.0, 8.0, 8.0))
  square.dim(11.0, 11.0)
  (inside - keepout).fill(square, hstep(11.0), vstep(11.0))
end

# The fill cells were added to the layout as read, which is written whole.
source.layout.write($output)
