# ==============================================================
# patch.tcl   status bit 7 on spares of release 1.2
# ==============================================================

# Names are those of the release 1.2 top database. Each step either
# frees a pin from its net or joins it to a net, which is made when it
# does not exist yet. The Q nets of the used spare flops take the names
# of their registers in the resynthesized netlist.

# --------------------------------------------------------------
# Used spares
# --------------------------------------------------------------

eco_use spare_18_dff0  u_input.lost_pending
eco_use spare_18_aoi0  {symbol count not 0 for u_input.lost_pending}
eco_use spare_18_nand0 {set term of u_input.lost_pending}
eco_use spare_18_nand1 {hold term of u_input.lost_pending}
eco_use spare_18_oai0  {next state of u_input.lost_pending}
eco_use spare_18_dff1  {u_input.frame_lost[0]}
eco_use spare_18_mux0  {hold multiplexer of u_input.frame_lost[0]}
eco_use spare_04_dff0  {u_input.frame_lost[1]}
eco_use spare_04_mux0  {hold multiplexer of u_input.frame_lost[1]}
eco_use spare_04_dff1  u_sequencer.lost
eco_use spare_04_xor0  {buffer select of u_sequencer.lost}
eco_use spare_04_nand0 {buffer select of u_sequencer.lost}
eco_use spare_04_xnor0 {buffer select of u_sequencer.lost}
eco_use spare_04_nand1 {hold multiplexer of u_sequencer.lost}
eco_use spare_04_oai0  {hold multiplexer of u_sequencer.lost}
eco_use spare_04_aoi0  {hold multiplexer of u_sequencer.lost}
eco_use spare_04_buf0  {driver of u_hd_buffer.status[7] D}

# --------------------------------------------------------------
# Pending flag u_input.lost_pending, cluster spare_18
# --------------------------------------------------------------

# Every net taken from the base is routed on Metal1 to Metal3 there, so
# that rerouting it leaves Metal4 and above as they are. _13259_ is a
# configuration packet accepted, _14083_ is low when symbol 0 is pushed,
# and _14081_ and _14082_ are the two halves of symbol == 0.

# symbol count not 0, with B1 left on its tie-low
eco_disconnect spare_18_aoi0 A1
eco_disconnect spare_18_aoi0 A2
eco_connect    spare_18_aoi0 A1 _14081_
eco_connect    spare_18_aoi0 A2 _14082_
eco_connect    spare_18_aoi0 Y  eco_symbol_nonzero

eco_disconnect spare_18_nand0 A
eco_disconnect spare_18_nand0 B
eco_connect    spare_18_nand0 A _13259_
eco_connect    spare_18_nand0 B eco_symbol_nonzero
eco_connect    spare_18_nand0 Y eco_lost_set_n

# held unless symbol 0 is pushed
eco_disconnect spare_18_nand1 A
eco_disconnect spare_18_nand1 B
eco_connect    spare_18_nand1 A u_input.lost_pending
eco_connect    spare_18_nand1 B _14083_
eco_connect    spare_18_nand1 Y eco_lost_hold_n

# NAND of the two terms, with A2 left on its tie-low
eco_disconnect spare_18_oai0 A1
eco_disconnect spare_18_oai0 B1
eco_connect    spare_18_oai0 A1 eco_lost_set_n
eco_connect    spare_18_oai0 B1 eco_lost_hold_n
eco_connect    spare_18_oai0 Y  eco_lost_pending_next

# flop on the synchronized core reset
eco_disconnect spare_18_dff0 D
eco_disconnect spare_18_dff0 RESET_B
eco_connect    spare_18_dff0 D       eco_lost_pending_next
eco_connect    spare_18_dff0 RESET_B net13006
eco_connect    spare_18_dff0 Q       u_input.lost_pending

# --------------------------------------------------------------
# Buffer 0 copy u_input.frame_lost[0], cluster spare_18
# --------------------------------------------------------------

# Hold multiplexer on _14084_, which is low when symbol 0 of buffer 0 is
# pushed, and no reset, as the buffer's limit and early-stop bit.
eco_disconnect spare_18_mux0 A0
eco_disconnect spare_18_mux0 A1
eco_disconnect spare_18_mux0 S
eco_connect    spare_18_mux0 A0 u_input.lost_pending
eco_connect    spare_18_mux0 A1 {u_input.frame_lost\[0\]}
eco_connect    spare_18_mux0 S  _14084_
eco_connect    spare_18_mux0 X  eco_frame_lost0_next

eco_disconnect spare_18_dff1 D
eco_connect    spare_18_dff1 D eco_frame_lost0_next
eco_connect    spare_18_dff1 Q {u_input.frame_lost\[0\]}

# --------------------------------------------------------------
# Buffer 1 copy u_input.frame_lost[1], cluster spare_04
# --------------------------------------------------------------

eco_disconnect spare_04_mux0 A0
eco_disconnect spare_04_mux0 A1
eco_disconnect spare_04_mux0 S
eco_connect    spare_04_mux0 A0 {u_input.frame_lost\[1\]}
eco_connect    spare_04_mux0 A1 u_input.lost_pending
eco_connect    spare_04_mux0 S  _14097_
eco_connect    spare_04_mux0 X  eco_frame_lost1_next

eco_disconnect spare_04_dff0 D
eco_connect    spare_04_dff0 D eco_frame_lost1_next
eco_connect    spare_04_dff0 Q {u_input.frame_lost\[1\]}

# --------------------------------------------------------------
# Sequencer copy u_sequencer.lost, cluster spare_04
# --------------------------------------------------------------

# The copy of the decode buffer is frame_lost[0] XOR (decode_buffer AND
# the two copies' XOR), so that decode_buffer, whose driver has a
# fanout of 7, takes one load.
eco_disconnect spare_04_xor0 A
eco_disconnect spare_04_xor0 B
eco_connect    spare_04_xor0 A {u_input.frame_lost\[0\]}
eco_connect    spare_04_xor0 B {u_input.frame_lost\[1\]}
eco_connect    spare_04_xor0 X eco_frame_lost_differ

eco_disconnect spare_04_nand0 A
eco_disconnect spare_04_nand0 B
eco_connect    spare_04_nand0 A u_sequencer.decode_buffer
eco_connect    spare_04_nand0 B eco_frame_lost_differ
eco_connect    spare_04_nand0 Y eco_lost_other_n

eco_disconnect spare_04_xnor0 A
eco_disconnect spare_04_xnor0 B
eco_connect    spare_04_xnor0 A {u_input.frame_lost\[0\]}
eco_connect    spare_04_xnor0 B eco_lost_other_n
eco_connect    spare_04_xnor0 Y eco_lost_select

# Hold multiplexer on the frame-start enable of the sequencer's limit
# and early-stop registers (_02621_, inverted in _02622_). The OAI21 and
# the AOI21 serve as NAND2s with one input left on its tie-low.
eco_disconnect spare_04_nand1 A
eco_disconnect spare_04_nand1 B
eco_connect    spare_04_nand1 A eco_lost_select
eco_connect    spare_04_nand1 B _02621_
eco_connect    spare_04_nand1 Y eco_lost_load_n

eco_disconnect spare_04_oai0 A1
eco_disconnect spare_04_oai0 B1
eco_connect    spare_04_oai0 A1 _02622_
eco_connect    spare_04_oai0 B1 u_sequencer.lost
eco_connect    spare_04_oai0 Y  eco_lost_keep_n

eco_disconnect spare_04_aoi0 A1
eco_disconnect spare_04_aoi0 A2
eco_connect    spare_04_aoi0 A1 eco_lost_load_n
eco_connect    spare_04_aoi0 A2 eco_lost_keep_n
eco_connect    spare_04_aoi0 Y  eco_lost_next

# flop on the synchronized core reset
eco_disconnect spare_04_dff1 D
eco_disconnect spare_04_dff1 RESET_B
eco_connect    spare_04_dff1 D       eco_lost_next
eco_connect    spare_04_dff1 RESET_B net13014
eco_connect    spare_04_dff1 Q       u_sequencer.lost

# --------------------------------------------------------------
# Status bit 7
# --------------------------------------------------------------

# The status register's bit 7 is in the base, behind the status clock
# gate, with its D pin on a tie-low cell. It takes the sequencer copy
# through the spare buffer, 550 um away.
eco_disconnect spare_04_buf0 A
eco_connect    spare_04_buf0 A u_sequencer.lost
eco_connect    spare_04_buf0 X eco_lost_status

eco_disconnect {u_hd_buffer.status\[7\]$_DFF_P_} D
eco_connect    {u_hd_buffer.status\[7\]$_DFF_P_} D eco_lost_status

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

# spare_18 flops ahead of u_sequencer.decode_buffer
eco_disconnect spare_18_dff0 SCD
eco_disconnect spare_18_dff0 SCE
eco_connect    spare_18_dff0 SCD {u_input.gen_stage\[1\].buffer}
eco_connect    spare_18_dff0 SCE net16562

eco_disconnect spare_18_dff1 SCD
eco_disconnect spare_18_dff1 SCE
eco_connect    spare_18_dff1 SCD u_input.lost_pending
eco_connect    spare_18_dff1 SCE net16562

eco_disconnect {u_sequencer.decode_buffer$_DFFE_PP0P_} SCD
eco_connect    {u_sequencer.decode_buffer$_DFFE_PP0P_} SCD {u_input.frame_lost\[0\]}

# spare_04 flops ahead of u_sequencer.items[53]
eco_disconnect spare_04_dff0 SCD
eco_disconnect spare_04_dff0 SCE
eco_connect    spare_04_dff0 SCD {u_sequencer.items\[45\]}
eco_connect    spare_04_dff0 SCE net13265

eco_disconnect spare_04_dff1 SCD
eco_disconnect spare_04_dff1 SCE
eco_connect    spare_04_dff1 SCD {u_input.frame_lost\[1\]}
eco_connect    spare_04_dff1 SCE net13265

eco_disconnect {u_sequencer.items\[53\]$_DFF_PP0_} SCD
eco_connect    {u_sequencer.items\[53\]$_DFF_PP0_} SCD u_sequencer.lost
