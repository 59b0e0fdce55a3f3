# Gaps at short edges on M1, M2 and M3 (KLayout DRC, run by
# scripts/tip_gaps.py): the ASAP7 design rule manual's tip-to-side and
# tip-to-tip rules (M1-M3 Design Rules, M1.S.2 to M1.S.5, which hold for M2
# and M3 as well). The flow's KLayout deck codes them as a spacing check whose
# markers it then drops wherever they touch an edge of the other length
# class, and every such marker touches the long edges that meet the short
# one at its corners, so the deck reports none of them. Here each edge is
# classed by its whole length on the merged layer and the gap is measured
# between the classes, by projection:
#   S.2  an edge of 36 nm or less to one over 36 nm        25 nm
#   S.3  both edges 24 to 36 nm                            27 nm
#   S.4  both edges under 24 nm                            31 nm
#   S.5  one edge under 24 nm, the other 24 to 36 nm       31 nm
# Parameters: $input (GDS), $report (.lyrdb), $threads.

source($input)
report("gaps at short edges on M1 to M3", $report)
deep
threads(($threads || "4").to_i)

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  metal = input(number, 0).merged
  edges = metal.edges
  # the upper bound of with_length is exclusive: one database unit over
  # 36 nm takes in edges of exactly 36 nm
  tip = edges.with_length(0, 36.nm + dbu)
  side = edges.with_length(36.nm + dbu, nil)
  narrow = edges.with_length(0, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + dbu)
  tip.separation(side, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : tip-to-side spacing, one edge <= 36 nm and the other > 36 nm : 25 nm")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : tip-to-tip spacing, both edges >= 24 nm and <= 36 nm : 27 nm")
  narrow.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4 : tip-to-tip spacing, both edges < 24 nm : 31 nm")
  narrow.separation(middle, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5 : tip-to-tip spacing, one edge < 24 nm and the other >= 24 nm and <= 36 nm : 31 nm")
end
