# Release 1.2's metal-only change, kept for reference: it runs at commit
# aecc186, whose make release applies it to that commit's base netlist
# (flow/base/obu_top.v.gz). No target of this tree and no CI step reads it.
#
# Temporal units of several frames, as edits at the base netlist of obu_top
#
# flop NAME SOURCES     a new flop of the scan flop's kind, scan input and
#                       enable tied low, output QN
# cell KIND NAME PINS   a new gate: INV, NAND2, NOR2, AND2 or OR2
# move INST/PIN SOURCE  an existing input pin taken off its net
#
# A source INST/PIN is the net on that pin of the base netlist, before any
# move, or the output of a new cell. Base gate names are synthesis's own.

# FRAME_CFG bit 17, in the frame configuration bank, and its queue copy
flop u_regs/tu_open          D=u_regs/seq_hdr_words[17]$_SDFF_PP0_/D CLK=u_regs/seq_hdr$_SDFF_PP0_/CLK
cell INV  eco_tu_open        A=u_regs/tu_open/QN
flop u_regs/cfg_tu_open      D=eco_tu_open/Y CLK=u_regs/cfg_seq_hdr$_DFF_P_/CLK

# FRAME_CFG bit 17 read back; the read data register takes the inverted value
cell OR2  eco_rd17_keep      A=_19055_/Y B=u_regs/tu_open/QN
cell AND2 eco_rd17           A=_28692_/Y B=eco_rd17_keep/Y
move _28693_/B1 eco_rd17/Y

# packer's copy of tu_open, loaded on the take
cell INV  eco_cfg_tu_open    A=u_regs/cfg_tu_open/QN
flop u_packer/tu_open        D=eco_cfg_tu_open/Y CLK=u_packer/seq_hdr$_DFF_P_/CLK

# unit flag: tu_open at a frame's end, 0 at a drop and at reset
cell NOR2 eco_unit_set       A=u_packer/frame_done$_SDFF_PP0_/QN B=u_packer/tu_open/QN
cell NAND2 eco_frame_end     A=u_packer/frame_done$_SDFF_PP0_/QN B=u_packer/frame_dropped$_SDFF_PP0_/QN
cell NOR2 eco_unit_hold      A=eco_frame_end/Y B=u_packer/unit_open/QN
cell NOR2 eco_unit_next_n    A=eco_unit_set/Y B=eco_unit_hold/Y
cell NOR2 eco_unit_next      A=eco_unit_next_n/Y B=_18728_/Y
flop u_packer/unit_open      D=eco_unit_next/Y CLK=u_packer/state[0]$_SDFFE_PP0P_/CLK

# STATUS bit 5 read back
cell NAND2 eco_status_n      A=_18971_/Y B=_19047_/Y
cell OR2  eco_rd5_keep       A=eco_status_n/Y B=u_packer/unit_open/QN
cell AND2 eco_rd5            A=_28376_/Y B=eco_rd5_keep/Y
move _28377_/A2 eco_rd5/Y

# take of a frame that continues the unit: no delimiter, no sequence header
cell AND2 eco_take_low       A=u_packer/state[1]$_SDFFE_PP0P_/QN B=u_packer/state[2]$_SDFFE_PP0P_/QN
cell NOR2 eco_take_s0        A=u_packer/state[0]$_SDFFE_PP0P_/QN B=_18728_/Y
cell NAND2 eco_take_n        A=eco_take_low/Y B=eco_take_s0/Y
cell NOR2 eco_take_open      A=eco_take_n/Y B=u_packer/unit_open/QN
cell AND2 eco_continue       A=eco_take_open/Y B=u_packer/state[3]$_SDFFE_PP0P_/QN
cell OR2  eco_state2         A=u_packer/state[2]$_SDFFE_PP0P_/D B=eco_continue/Y
move u_packer/state[2]$_SDFFE_PP0P_/D eco_state2/Y
cell NAND2 eco_several       A=_29682_/Y B=u_regs/cfg_groups_minus_1[0]$_DFF_P_/QN
cell NAND2 eco_to_head_n     A=eco_continue/Y B=eco_several/Y
cell AND2 eco_state1         A=u_packer/state[1]$_SDFFE_PP0P_/D B=eco_to_head_n/Y
move u_packer/state[1]$_SDFFE_PP0P_/D eco_state1/Y

# a frame that leaves the unit open ends without out_last
cell AND2 eco_beat_last      A=_19201_/Y B=u_packer/tu_open/QN
move _22624_/A3 eco_beat_last/Y

# the frame ends on its last beat taken: output register full, skid empty
move _29489_/D u_packer/u_output/skid_valid$_SDFFE_PP0P_/QN
