# Fieldfare: the kit's recommended TopMetal2 space beside wide lines
#
# TM2.bR: TopMetal2 lines stand at least TM2_bR apart where one of them is
# wider than TM2_bR_w and they run side by side for more than TM2_bR_cr.
# The kit's deck draws this rule as the separation of TopMetal2 from its own
# wide part with KLayout's shielding, under which the wide part's edge, lying
# on the line itself, hides the pair that two wide lines side by side make
# (signoff/fieldfare.toml, decks). This script draws the rule as the kit's
# deck does but without shielding (transparent), and the sign-off runs it as
# one of the design's own decks. It reads the three values from the kit's
# rule table at run time. TopMetal2 is its drawing layer outside inductor
# areas, and the wide part is found by shrinking by half the width and
# growing back.
#
# Inputs (-rd): input (GDS), top_cell, report (marker database), thr.
# scripts/check_topmetal2_deck.py runs it on a small layout of its own with
# lines that break the rule and lines that keep it.

require "json"

def fail_run(text)
  raise "topmetal2.drc: #{text}"
end

fail_run("no input given") unless $input && !$input.empty?
fail_run("no report given") unless $report && !$report.empty?
fail_run("PDK_ROOT is not set") unless ENV["PDK_ROOT"] && !ENV["PDK_ROOT"].empty?

table = File.join(ENV["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                  "rule_decks", "sg13g2_tech_default.json")
values = JSON.parse(File.read(table))["drc_rules"] || fail_run("#{table} has no drc_rules")
space, width, run = %w[TM2_bR TM2_bR_w TM2_bR_cr].map do |key|
  values.key?(key) ? values[key].to_f : fail_run("#{table} has no #{key}")
end
fail_run("#{table} gives TM2.bR no positive values") unless [space, width, run].all? { |value| value > 0 }

source($input, $top_cell)
report("Fieldfare TopMetal2 space beside wide lines", $report)
threads(($thr || "1").to_i)
deep

topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)
fail_run("#{$top_cell} has no TopMetal2 drawing (134/0)") if topmetal2.is_empty?

lines = topmetal2.not(inductor)
wide = lines.sized(-0.5 * width).sized(0.5 * width)
markers = topmetal2.sep(wide, space, projection_limits(run + 0.001, nil), transparent)
markers.output("TM2.bR",
               "Min. space of TopMetal2 lines beside a line wider than #{width} um " \
               "over a parallel run of more than #{run} um is #{space} um (kit rule TM2.bR)")
