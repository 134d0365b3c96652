# OUTLINE
# Die 129.600 x 200.340 um with a 2.16 um margin all round. The width is
# 15 x 8.64 um, the least common multiple of the site and the vertical
# pitches, and the height is 742 rows.
set core_margin 2.16
set core_width 125.28
set core_height 196.02

# POWER GRID
# M9 straps at a pitch that divides the width, each centred on an M9 track
# of the die, so that abutted copies continue one strap pattern. Twelve
# straps of each net fit the core at 10.8 um, with VSS centred at
# 2.996 um + k x 10.8 um from the die's origin and VDD 4.8 um east of each;
# fifteen at 8.64 um would leave the last VDD strap outside the core. At
# 10.8 um the worst drop on VSS is 2.28%, against 2.40% at 12.96 um.
set m9_pitch 10.8
set m9_spacing 3.2
set m9_offset 2.996
# M8 straps run to both side edges and meet those of the next copy
set m8_extension -extend_to_boundary

# SPARE CELLS
# A cluster beside the register centroid of each unit: unit name, register
# patterns, spare flops on clk, spare flops on ring_clk, extra gates. Every
# cluster also holds the gates of spare_gates.
set spare_gates {
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AND2x2 OR2x2
  AO21x1 AO22x1 AO22x1 OA21x2 OA22x2 XOR2x1 XNOR2x1 FAx1
}
set spare_clusters {
  lane0     {gen_lane[0].u_lane.*}                            4 0 {}
  lane1     {gen_lane[1].u_lane.*}                            4 0 {}
  lane2     {gen_lane[2].u_lane.*}                            4 0 {}
  lane3     {gen_lane[3].u_lane.*}                            4 0 {}
  sequencer {u_sequencer.*}                                   5 0 {NAND2x1 NOR2x1 INVx1 AO21x1}
  bridge    {u_ring_bridge.*}                                 5 5 {NAND2x1 NOR2x1 INVx1 AO22x1 OA21x2 XOR2x1 AO21x1 OR2x2}
  output    {u_stream_output.* gen_traceback[*].u_traceback.*} 5 0 {NAND2x1 NOR2x1 INVx1 AO21x1}
}
