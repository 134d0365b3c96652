# Spare cells of release 1.2's layout that carry the command-queue guard of
# release 1.3, and the pins of release 1.2 cells that move to its nets.
#
# net NAME SIGNAL...
#   a net of release 1.2 that the change reads, with the RTL signal that it
#   carries; the change stops if its driver is not the one given
# spare INSTANCE CLUSTER CELL SIGNAL PIN=NET...
#   a spare cell and the nets of its used pins. NET is a release 1.2 net
#   listed above, a new net (eco_*), or INSTANCE/PIN for the net on another
#   spare's pin. A spare flop keeps its clock, scan enable and chain, so only
#   D is listed and QN stays on its chain net. Inputs not listed stay on the
#   spare's tie.
# move INSTANCE PIN FROM_NET TO_NET SIGNAL...
#   a pin of a release 1.2 cell that moves to a new net

# NETS OF RELEASE 1.2
# net       driver          signal
net _011026_ _068495_/Y     queue_write_q[0] == queue_read_q[0]
net _011027_ _068496_/Y     queue_write_q[1] == queue_read_q[1]
net _011029_ _068498_/Y     queue_write_q[2] == queue_read_q[2]
net _011028_ _068497_/Y     queue_write_q[3] == queue_read_q[3]
net _024274_ _081051_/Y     pop_command || rst
net _023438_ _080232_/Y     push_command
net _023436_ _080230_/Y     push_command for a build
net _023437_ _080231_/Y     push_command for a swap
net _024297_ _081074_/Y     finish_build && !rst
net _024290_ _081067_/Y     do_swap && !rst
net _034169_ _089601_/Y     !clear && !rst
net _023433_ _080227_/Y     status handshake source clock enable
net net4104  rebuffer4103/Y !core_side_rst
net _010973_ _068443_/Y     status handshake destination clock enable
net net1327  rebuffer1327/Y ring_side_rst
net net3500  rebuffer3500/Y status reply select (in_valid_q, no ring reset, status read with hop count 0)
net _011056_ _068525_/Y     ring_out_data[8] next state of release 1.2

# SEQUENCER CLUSTER: FULL DETECT, DROP, COMPLETIONS, STICKY BIT
# spare              cluster   cell     signal                       pins
spare spare_sequencer_5  sequencer NAND2x1 queue_low_bits_differ   A=_011026_ B=_011027_ Y=eco_queue_low_bits_differ
spare spare_sequencer_9  sequencer INVx1   queue_top_bits_differ   A=_011028_ Y=eco_queue_top_bits_differ
spare spare_sequencer_6  sequencer NAND2x1 queue_high_bits_unfull  A=_011029_ B=eco_queue_top_bits_differ Y=eco_queue_high_bits_unfull
spare spare_sequencer_12 sequencer OR2x2   !queue_full             A=eco_queue_low_bits_differ B=eco_queue_high_bits_unfull Y=eco_queue_not_full
spare spare_sequencer_7  sequencer NOR2x1  queue_full&&!pop&&!rst  A=eco_queue_not_full B=_024274_ Y=eco_drop_window
spare spare_sequencer_10 sequencer INVx1   !drop_window            A=eco_drop_window Y=eco_drop_window_n
spare spare_sequencer_11 sequencer AND2x2  accept_command          A=_023438_ B=eco_drop_window_n Y=eco_accept_command
spare spare_sequencer_16 sequencer OA21x2  accept_command&&swap    A1=eco_drop_window_n A2=eco_drop_window_n B=_023437_ Y=eco_accept_swap
spare spare_sequencer_13 sequencer AO21x1  build_done_q_next       A1=_023436_ A2=eco_drop_window B=_024297_ Y=eco_build_done_next
spare spare_sequencer_24 sequencer AO21x1  swap_done_q_next        A1=_023437_ A2=eco_drop_window B=_024290_ Y=eco_swap_done_next
spare spare_sequencer_14 sequencer AO22x1  overflow_q_next         A1=spare_sequencer_0/QN A2=_034169_ B1=_023438_ B2=eco_drop_window Y=eco_overflow_next
spare spare_sequencer_23 sequencer INVx1   !overflow_q_next        A=eco_overflow_next Y=eco_overflow_next_n
spare spare_sequencer_0  sequencer SDFHx1  overflow_q              D=eco_overflow_next_n

# BRIDGE CLUSTER: ONE MORE BIT OF THE STATUS HANDSHAKE
spare spare_bridge_14 bridge INVx1   !source_enable               A=_023433_ Y=eco_source_enable_n
spare spare_bridge_10 bridge NAND2x1 !(command_overflow&&!core_side_rst) A=spare_sequencer_0/QN B=net4104 Y=eco_held_data_n
spare spare_bridge_19 bridge AO22x1  !held_q[13]_next             A1=_023433_ A2=eco_held_data_n B1=eco_source_enable_n B2=spare_bridge_0/QN Y=eco_held_next_n
spare spare_bridge_15 bridge INVx1   held_q[13]_next              A=eco_held_next_n Y=eco_held_next
spare spare_bridge_0  bridge SDFHx1  held_q[13]                   D=eco_held_next
spare spare_bridge_12 bridge NOR2x1  held_q[13]&&!ring_side_rst   A=net1327 B=spare_bridge_0/QN Y=eco_ring_data
spare spare_bridge_28 bridge INVx1   !destination_enable          A=_010973_ Y=eco_destination_enable_n
spare spare_bridge_20 bridge AO22x1  destination_data[13]_next    A1=_010973_ A2=eco_ring_data B1=eco_destination_enable_n B2=spare_bridge_5/QN Y=eco_ring_next
spare spare_bridge_13 bridge NOR2x1  !destination_data[13]_next   A=eco_ring_next Y=eco_ring_next_n
spare spare_bridge_5  bridge SDFHx1  destination_data[13]         D=eco_ring_next_n

# LANES 2 AND 3: REPEATERS ON THE WAY TO THE EAST EDGE
spare spare_lane2_11 lane2 OR2x2 ring_command_overflow          A=spare_bridge_5/QN Y=eco_ring_overflow_lane2
spare spare_lane3_11 lane3 OR2x2 ring_command_overflow          A=eco_ring_overflow_lane2 Y=eco_ring_overflow_lane3

# OUTPUT CLUSTER: REPLY BIT 8
spare spare_output_13 output AO21x1 ring_out_data[8]_next       A1=net3500 A2=eco_ring_overflow_lane3 B=_011056_ Y=eco_ring_out_data8_next

# PINS OF RELEASE 1.2 CELLS THAT MOVE
# move instance                                 pin from      to                         signal
move _089571_                                   A   _023438_  eco_accept_command         queue_write_q step
move _089576_                                   B   _023438_  eco_accept_command         queue_swap_q write, slots with queue_write_q[2] = 1
move _089605_                                   B   _023438_  eco_accept_command         queue_swap_q write, slots with queue_write_q[2] = 0
move _089626_                                   A1  _023437_  eco_accept_swap            queue_swap_q[7] set by a swap
move u_sequencer.build_done_q$_DFF_P_           D   _024297_  eco_build_done_next        build_done_q
move u_sequencer.swap_done_q$_DFF_P_            D   _024290_  eco_swap_done_next         swap_done_q
move u_ring_node.ring_out_data[8]$_SDFF_PP0_    D   _011056_  eco_ring_out_data8_next    ring_out_data[8]
