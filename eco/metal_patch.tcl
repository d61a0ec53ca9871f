# REVISION 1 ON THE BASE LAYERS OF RELEASE 1.2
# Revision 1 of the RTL changes the next state of three registers and nothing
# else. Each gate below takes a spare of its kind, and each move takes one pin
# of the base onto a new net. A net is named by INSTANCE/PIN of the base, with
# the database's escaped brackets, which stands for the net on that pin before
# any change, by "tie" for the spare's own tie, or by a new name.

# ID READS 0x5A5E_0002
# On an ID read, bit 0 of the read data now loads 0 and bit 1 loads 1. The
# base already decodes an ID read (psel, penable, no pready, not waiting, a
# read, paddr[11:2] zero) in the NOR3 _69984_, which eco/metal_locate.py finds
# in the cone of the read data registers.
set metal_id_read {_69984_/Y}
set metal_gates [list \
  id_bit_0 mux2 [list S $metal_id_read A0 {apb_front.prdata\[0\]$_DFFE_PN0P_/D} A1 tie X metal_id_bit_0] \
  id_bit_1 mux2 [list S $metal_id_read A0 {apb_front.prdata\[1\]$_DFFE_PN0P_/D} A1 $metal_id_read X metal_id_bit_1]]
set metal_moves [list \
  {apb_front.prdata\[0\]$_DFFE_PN0P_/D} metal_id_bit_0 \
  {apb_front.prdata\[1\]$_DFFE_PN0P_/D} metal_id_bit_1]

# RUN RESETS TO 0
# The base register holds run inverted, so that its reset to 0 reads as run
# set, and its loads take the inverted value. The register now holds run
# itself: an inverter in front of D, and an inverter between Q and the
# functional loads. The scan path from Q to the next register of the chain
# stays on Q, so that no chain inverts.
lappend metal_gates \
  run_next inverter {A {apb_regs.run$_DFFE_PN1P_/D} Y metal_run_next} \
  run_loads inverter {A metal_run Y {apb_regs.run$_DFFE_PN1P_/Q}}
lappend metal_moves \
  {apb_regs.run$_DFFE_PN1P_/D} metal_run_next \
  {apb_regs.run$_DFFE_PN1P_/Q} metal_run \
  {apb_regs.frame_counter\[3\].counter.value\[1\]$_DFFE_PN0P_/SCD} metal_run
