# SYMMETRIC CLAMP
# Release 3.1's fix on release 3.0's routed database. For each lane, the value register of the
# stage before the broadcast sample (z4, nine bits, inverted outputs a0 to a8) gives
#   nc = ~(z <= -128) = a8 | ~(a7 | a0 & a1 & ... & a6)
#   g  = a0 & nc
# and three inputs of the AO332 ahead of the inverter that drives bit 0 of the lane move onto
# them: A3 (a copy of A2) and C1 to nc, B2 to g. Every product of that gate then holds nc, so a
# lane that would be -128 gets bit 0 set, and the critical input (A1, B1) keeps its route.

set clamp_lanes {
  i {sample {u_input.bc_sample[0]$_DFF_P_} value u_input.z4_i round {u_input.z4_round_i$_DFF_P_}}
  q {sample {u_input.bc_sample[8]$_DFF_P_} value u_input.z4_q round {u_input.z4_round_q$_DFF_P_}}
}

# Spare cells and their pins: each pin goes to a lane signal (a0 to a8, a new net of the fix) or
# stays on its group's tie (low). Lane q lies in slice 9's group, 40 um from the registers, so
# its two most critical sources are repeated by slice 8's buffer and XOR gate.
set clamp_gates {
  i {
    {spare_slice8_NAND2x1_0 NAND2x1_ASAP7_75t_R {A a0 B a1 Y n1}}
    {spare_slice8_NAND2x1_1 NAND2x1_ASAP7_75t_R {A a2 B a3 Y n2}}
    {spare_slice8_OAI22x1_0 OAI22x1_ASAP7_75t_R {A1 a4 A2 low B1 a5 B2 low Y n3}}
    {spare_slice8_INVx2_0 INVx2_ASAP7_75t_R {A a6 Y z6}}
    {spare_slice8_NOR2x1_0 NOR2x1_ASAP7_75t_R {A n1 B n2 Y y1}}
    {spare_slice8_NOR2x1_1 NOR2x1_ASAP7_75t_R {A n3 B z6 Y y2}}
    {spare_slice8_AO21x1_0 AO21x1_ASAP7_75t_R {A1 y1 A2 y2 B a7 Y w}}
    {spare_slice8_INVx2_1 INVx2_ASAP7_75t_R {A w Y nw}}
    {spare_slice8_OR2x2_0 OR2x2_ASAP7_75t_R {A a8 B nw Y nc}}
    {spare_slice8_AND2x2_0 AND2x2_ASAP7_75t_R {A a0 B nc Y g}}
  }
  q {
    {spare_slice8_BUFx2_0 BUFx2_ASAP7_75t_R {A a0 Y r0}}
    {spare_slice8_XOR2x2_0 XOR2x2_ASAP7_75t_R {A a1 B low Y r1}}
    {spare_slice9_NAND2x1_0 NAND2x1_ASAP7_75t_R {A r0 B r1 Y n1}}
    {spare_slice9_NAND2x1_1 NAND2x1_ASAP7_75t_R {A a2 B a3 Y n2}}
    {spare_slice9_OAI22x1_0 OAI22x1_ASAP7_75t_R {A1 a4 A2 low B1 a5 B2 low Y n3}}
    {spare_slice9_INVx2_0 INVx2_ASAP7_75t_R {A a6 Y z6}}
    {spare_slice9_NOR2x1_0 NOR2x1_ASAP7_75t_R {A n1 B n2 Y y1}}
    {spare_slice9_NOR2x1_1 NOR2x1_ASAP7_75t_R {A n3 B z6 Y y2}}
    {spare_slice9_AO21x1_0 AO21x1_ASAP7_75t_R {A1 y1 A2 y2 B a7 Y w}}
    {spare_slice9_INVx2_1 INVx2_ASAP7_75t_R {A w Y nw}}
    {spare_slice9_OR2x2_0 OR2x2_ASAP7_75t_R {A a8 B nw Y nc}}
    {spare_slice9_AND2x2_0 AND2x2_ASAP7_75t_R {A r0 B nc Y g}}
  }
}

# Pins of the lane's AO332 that move, and the signal that each takes
set clamp_moves {A3 nc C1 nc B2 g}

# The removed wires of the changed nets lie on M1 to M5, so the new ones may use M2 to M5 and
# every layer above M5 keeps release 3.0's masks.
set metal_layers M2-M5
