# Wide-line space rules of the kit, run without shielding (make wide-space-drc).
#
# The kit's layout rules set a larger space beside a wide metal line over a long parallel run: M1.e, M1.f,
# Mn.e and Mn.f (Metal2 to Metal5) and the recommended TM2.bR. The kit's deck checks each as a separation
# between the metal and its own wide part. Where both lines are wide, the edge of each line's metal lies on an
# edge of its own wide part, and the separation check of this KLayout, shielded by default, reports no pair:
# two 10 um TopMetal2 lines 2 um apart over 1000 um give no marker, while a wide line beside a narrow one is
# reported. The sign-off DRC runs the kit's deck, so it misses the same pairs. This deck checks the same rules,
# with the values of the kit's rule table, as a separation check with shielding off.
#
# Options (-rd): input (GDS), topcell, report (result database), rules (the kit's rule table, JSON),
# threads. Each rule is a category of the report, with or without markers.

require 'json'

source($input, $topcell)
report("wide-line space rules of the kit, without shielding", $report)
deep
threads(($threads || 4).to_i)
verbose(true)

rules = JSON.parse(File.read($rules))["drc_rules"]

# name, layer, datatype, table prefix of the value, width and run length
checks = [
  ["M1.e", 8, 0, "M1_e"], ["M1.f", 8, 0, "M1_f"],
  ["M2.e", 10, 0, "Mn_e"], ["M2.f", 10, 0, "Mn_f"],
  ["M3.e", 30, 0, "Mn_e"], ["M3.f", 30, 0, "Mn_f"],
  ["M4.e", 50, 0, "Mn_e"], ["M4.f", 50, 0, "Mn_f"],
  ["M5.e", 67, 0, "Mn_e"], ["M5.f", 67, 0, "Mn_f"],
  ["TM2.bR", 134, 0, "TM2_bR"],
]

inductor = polygons(27, 0)

checks.each do |name, layer, datatype, key|
  space = rules.fetch(key).to_f
  width = rules.fetch(key + "_w").to_f
  run = rules.fetch(key + "_cr").to_f
  metal = polygons(layer, datatype)
  # TM2.bR is not checked within inductor regions.
  metal = metal.not(inductor) if name == "TM2.bR"
  # A line is wide where it stays after shrinking by half the width and growing back: wider than the width.
  wide = metal.sized(-(width / 2).um).sized((width / 2).um)
  found = metal.sep(wide, space.um, projection, projection_limits(run.um + 0.001.um, nil), transparent)
  found.output(name, "#{name}: space below #{space} um beside a line wider than #{width} um over a parallel " +
               "run of more than #{run} um")
  log("#{name}: #{found.count} markers (space #{space} um, width #{width} um, run #{run} um)")
end
