# STATUS BIT 3, A FRAME DISCARDED SINCE RST_LINE_N
# A scratch change on the base layers. ID keeps its value, since a
# scratch change is no metal revision. A net is named by INSTANCE/PIN of the
# base, with the database's escaped brackets, which stands for the net on
# that pin before any change, by "tie" for the spare's own tie, or by a new
# name.

# DISCARD FLAG
# A line-domain spare flop behind its spare clock gate. The discard register's
# next state, high in the line cycle before the counter's event, enables the
# gate and is also the flop's D, so the flop loads a 1 at the edge where the
# discard register rises, without a spare gate for the constant. The flag
# rises with the discard register, so the patch taps that register's short
# input net. The flop resets on the line domain's synchronized rst_line_n
# from place16430, a buffer of that reset's tree with five loads, since the
# buffer that drives the discard register's reset already has the fanout
# limit of 8.
set metal_discard {frame_ctrl.count_discarded$_DFF_PN0_/D}
set metal_line_reset {place16430/X}
set metal_flops [list \
  discarded line [list D $metal_discard SCD tie SCE tie RESET_B $metal_line_reset Q metal_discarded] [list GATE $metal_discard SCE tie]]
set metal_gates {}

# READ PATH
# The response register loads STATUS bit 3 as 0 on a STATUS read, so the
# mux takes the flag in its place when the request is a served STATUS read.
# The base decodes STATUS (_65159_) and a served read, inverted (_65192_),
# which eco/metal_locate.py finds in the cone of the response registers. The
# patch reads the served read from place15350, one of the buffers behind
# _65192_, since the OR's own output runs 0.22 to 0.28 um beside
# clknet_7_17__leaf_line_register_root_net for 24 um, and a new route of it
# took 1.96 fF of coupling off that clock net.
set metal_status_address {_65159_/Y}
set metal_read_served_n {place15350/X}
set metal_response_3 {apb_regs.response_data\[3\]$_SDFFCE_PP0P_/D}
lappend metal_gates \
  status_n inverter [list A $metal_status_address Y metal_status_n] \
  status_read nor2 [list A metal_status_n B $metal_read_served_n Y metal_status_read] \
  status_bit mux2 [list S metal_status_read A0 $metal_response_3 A1 metal_discarded X metal_status_bit]
set metal_moves [list $metal_response_3 metal_status_bit]
