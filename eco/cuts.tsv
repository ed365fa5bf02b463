# Wire taken off a net that the change cuts (eco/revision.tcl, bits 2 and 6):
# net, then one routing element of the net as release 2.0's final DEF writes
# it. What stays of the net's wire is held as it stands.
# rsp_rdata[2]'s D net: its last M3 and V2 pieces before the register, whose
# D pin moves to eco2_rev2 (the M2 piece before them stays, for its area)
_21583_	M3 ( 62649 2583 ) ( * 2700 )
_21583_	M2 ( 62649 2700 ) VIA23
_21583_	M2 ( 62649 2583 ) VIA23
# rsp_rdata[6]'s global data: its V2, M2 and V1 pieces on pins A2 and A3 of
# _44002_, which move to eco2_rev6 (with the V2 left, no way into A2 stays
# free; the M3 piece below the V3 cut stays, for its area)
_21616_	M2 ( 58905 10107 ) VIA23
_21616_	M2 ( 58887 10107 ) ( 58905 * )
_21616_	M2 ( 58833 10107 ) ( 58887 * )
_21616_	M1 ( 58887 10107 ) VIA12
_21616_	M1 ( 58833 10107 ) VIA12
