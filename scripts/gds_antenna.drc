# Antenna side-area check on the merged GDS

source($input, $topcell)
report("GDS antenna side-area ratio", $report)
deep
threads(($threads || 4).to_i)
dbu = source.layout.dbu

# List pieces from this fraction of their limit on
near = ($near || 1.0).to_f

# Build the limit expression of a LEF PWL table in the diffusion area a
# The table is followed exactly, and past its last point the last segment is
# extended, as OpenROAD does.
def pwl_limit(points)
  segments = points.each_cons(2).map do |(x1, y1), (x2, y2)|
    [x2, "(#{y1} + (a - #{x1}) * #{(y2 - y1) / (x2 - x1)})"]
  end
  last = segments.pop[1]
  segments.reverse.inject(last) { |rest, (x2, value)| "(a < #{x2} ? #{value} : #{rest})" }
end

# ANTENNADIFFSIDEAREARATIO and THICKNESS of the sky130hd technology LEF
# The area ratios of the cut layers (ANTENNADIFFAREARATIO) are not checked here.
metal_pwl = pwl_limit([[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]])
li1_pwl = pwl_limit([[0, 75], [0.0125, 75], [0.0225, 85.125], [22.5, 10200]])
stages = [
  ["li1", 67, 0.1, li1_pwl],
  ["met1", 68, 0.35, metal_pwl],
  ["met2", 69, 0.35, metal_pwl],
  ["met3", 70, 0.8, metal_pwl],
  ["met4", 71, 0.8, metal_pwl],
  ["met5", 72, 1.2, metal_pwl],
]

# Derive gates and diffusion
# Taps count as diffusion because they discharge the net as well.
diff = polygons(65, 20)
tap = polygons(65, 44)
poly = polygons(66, 20)
licon = polygons(66, 44)
gate = poly & diff
diffusion = (diff + tap) - poly

# Join gates and diffusion through licon
connect(gate, poly)
connect(poly, licon)
connect(diffusion, licon)

# Measure each metal with the connectivity up to that metal
# Pins (datatype 16) are part of the metal, because a block's wire can meet the top wire only there.
summary = []
total = 0
below = licon
stages.each do |name, number, thickness, pwl|
  log("#{name}: extracting and measuring")
  metal = polygons(number, 20) + polygons(number, 16)
  connect(below, metal)

  expression = "var a = area(d); var limit = #{pwl}; var ratio = perimeter(m) * #{thickness} / area; " +
               "put('ratio', ratio); put('limit', limit); put('diffusion', a); put('gate', area); put('net', net.cluster_id); " +
               "skip(ratio <= #{near} * limit)"
  pieces = evaluate_nets(gate, { "m" => metal, "d" => diffusion }, expression)
  violations = pieces.selected_if("value('ratio') > value('limit')")
  violations.output("#{name}_antenna", "#{name} side area / gate area above the ANTENNADIFFSIDEAREARATIO limit")

  # Group the gates by piece and list the pieces by ratio
  # The gates of a piece in a repeated cell come once for every placement of that cell.
  groups = pieces.data.each.group_by { |shape| shape.properties.values_at("net", "ratio", "limit", "diffusion", "gate") }
  rows = groups.map do |(_, ratio, limit, area, gate_area), shapes|
    copies = (shapes.sum(&:area) * dbu * dbu / gate_area).round
    corner = shapes.map { |shape| shape.bbox.center }.min_by { |center| [center.x, center.y] }
    [ratio, limit, area, corner.x * dbu, corner.y * dbu, copies]
  end
  rows.sort_by! { |row| -row[0] }
  failing = rows.sum { |row| row[0] > row[1] ? row[5] : 0 }
  total += failing
  summary << "layer #{name} violations #{failing} listed #{[rows.size, 10].min}"
  rows.first(10).each do |ratio, limit, area, x, y, copies|
    verdict = ratio > limit ? "fail" : "pass"
    summary << format("piece %s ratio %.3f limit %.3f diffusion %.4f at %.3f %.3f copies %d %s",
                      name, ratio, limit, area, x, y, copies, verdict)
  end
  log("#{name}: #{failing} violating pieces")

  below = polygons(number, 44)
  connect(metal, below)
end

# Write the summary
summary << "total violations #{total}"
File.write($summary, summary.join("\n") + "\n")
