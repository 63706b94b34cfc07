# Per-layer XOR of two layouts, in tiles. One line a layer and datatype:
# shapes in each layout and the polygons and area of their difference.

first = source($first, $top)
second = layout($second)
tiles(400.um)
threads($threads.to_i)
verbose(false)

# Layer names from the kit's layer properties.
names = {}
File.read($layer_properties).scan(/<name>([^<]*)<\/name>\s*<source>(\d+)\/(\d+)/) do |name, layer, datatype|
  names[[layer.to_i, datatype.to_i]] ||= name
end

pairs = []
[first.layout, second.layout].each do |layout|
  layout.layer_indexes.each do |index|
    info = layout.get_info(index)
    pairs << [info.layer, info.datatype]
  end
end

out = File.open($report, "w")
out.puts ["layer", "name", "first_polygons", "second_polygons", "xor_polygons", "xor_area_um2"].join("\t")
pairs.uniq.sort.each do |layer, datatype|
  a = first.input(layer, datatype)
  b = second.input(layer, datatype)
  difference = a ^ b
  out.puts ["#{layer}/#{datatype}", names[[layer, datatype]] || "-", a.count, b.count, difference.count,
            format("%.4f", difference.area)].join("\t")
end
out.close
