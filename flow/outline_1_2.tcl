# OUTLINE
# Die 129.600 x 194.400 um, exactly 1.5 times as tall as it is wide: the
# width is 15 x 8.64 um, the least common multiple of the site and the
# vertical pitches, and the height is 720 rows. A margin of 1.08 um (20
# sites, 4 rows) sets the starting utilization near 54%.
set core_margin 1.08
set core_width 127.44
set core_height 192.24

# POWER GRID
# The M9 straps keep release 1.1's places on the die, twelve of each net at
# 10.8 um, VSS centred at 2.996 um + k x 10.8 um from the die's origin and
# VDD 4.8 um east of each, all on M9 tracks
set m9_pitch 10.8
set m9_spacing 3.2
set m9_offset 2.996
# M8 straps run to both side edges and meet those of the next copy
set m8_extension -extend_to_boundary

# The group buffer reaches M8 only along the one or two M5 straps of each
# net that cross its pins. With M8 straps of a net 11.52 um apart, its
# corner of the core lay up to 9.7 um along M5 from a stack of its net and
# set the worst drop. A strap every 2.88 um, each net every 5.76 um, keeps
# every stack landing in the gaps between M6 straps.
set m8_pitch 5.76
set m8_spacing 1.28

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
