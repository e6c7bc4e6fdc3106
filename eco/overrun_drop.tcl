# FILL CONTROL, SPARE GROUP 4
# The complement of the push that finds room, ~push | (occupancy[3] & ~pop_next), comes from two
# gates. The first drives the slices' push tree from its second level alone, since that path into
# the slices has the least slack. With eight lines held the pop waits only on the bank and credit
# terms (blocked, the last term of ~pop_next), which it takes 110 ps before pop_next itself, as
# (~push | blocked) & (~push | occupancy[3]), in the spare of the strongest drive. The second takes
# ~pop_next and drives the fill control's own tail, occupancy and last-line flags. The pop's bypass
# keeps the raw push.
eco_connect spare_g4_nand2_1 A _05728_ Y
eco_connect spare_g4_nand2_1 B {u_fill.occupancy[3]$_SDFF_PP0_} QN
eco_connect spare_g4_oa211_0 A1 {u_fill.push$_SDFF_PP0_} QN
eco_connect spare_g4_oa211_0 A2 _06439_ Y
eco_connect spare_g4_oa211_0 B spare_g4_nand2_1 Y
eco_connect spare_g4_oa211_0 C spare_g4_nand2_1 Y
eco_connect rebuffer7066 A spare_g4_oa211_0 Y

eco_connect spare_g4_inv0 A {u_fill.occupancy[3]$_SDFF_PP0_} QN
eco_connect spare_g4_ao21_1 A1 spare_g4_inv0 Y
eco_connect spare_g4_ao21_1 A2 _06440_ Y
eco_connect spare_g4_ao21_1 B {u_fill.push$_SDFF_PP0_} QN
eco_connect rebuffer7065 A spare_g4_ao21_1 Y
foreach {gate pin} {_08752_ C _08756_ C _08760_ C _08764_ B _08768_ B _08670_ C _08669_ B3} {
  eco_connect $gate $pin spare_g4_ao21_1 Y
}

# A dropped line, push & ~push_kept, is registered under the core reset in a spare flop, whose
# output is the line's credit back into the link check: into credit_seen under the core reset, and
# into the check's clock enable. The flop's output is its complement, so it takes ~(drop & reset_n).
eco_connect spare_g4_nand2_0 A _05728_ Y
eco_connect spare_g4_nand2_0 B spare_g4_ao21_1 Y
eco_connect spare_g4_nor2_0 A spare_g4_nand2_0 Y
eco_connect spare_g4_nor2_0 B {u_core_rst_sync.rst_n_out$_DFF_PN0_} QN
eco_connect spare_g4_inv1 A spare_g4_nor2_0 Y
eco_connect spare_g4_flop0 D spare_g4_inv1 Y
eco_connect spare_g4_ao21_0 A1 spare_g4_flop0 QN
eco_connect spare_g4_ao21_0 A2 load_slew6400 Y
eco_connect spare_g4_ao21_0 B _08808_ Y
eco_connect {u_link_check.credit_seen$_SDFF_PP0_} D spare_g4_ao21_0 Y
eco_connect spare_g4_ao221_0 A1 spare_g4_flop0 QN
eco_connect spare_g4_ao221_0 A2 spare_g4_flop0 QN
eco_connect spare_g4_ao221_0 C _06285_ Y
eco_connect u_link_check.u_check_clkgate.u_icg ENA spare_g4_ao221_0 Y

# FILL CONTROL, SPARE GROUPS 3 AND 4
# A dropped last line sets a spare flop under the core reset, and the next pop clears it. While it is
# set, that pop ends the pair: the flop joins the pair-end term ahead of the three loads of set_full.
# The flop's output is its complement, so it takes ~(reset_n & ((drop & push_last) | (flop & ~pop_next))).
eco_connect spare_g4_inv2 A spare_g4_nand2_0 Y
eco_connect spare_g3_ao221_0 A1 spare_g4_flop1 QN
eco_connect spare_g3_ao221_0 A2 _06440_ Y
eco_connect spare_g3_ao221_0 B1 spare_g4_inv2 Y
eco_connect spare_g3_ao221_0 B2 load_slew6720 Y
eco_connect spare_g3_nand2_0 A spare_g3_ao221_0 Y
eco_connect spare_g3_nand2_0 B load_slew6400 Y
eco_connect spare_g4_flop1 D spare_g3_nand2_0 Y
eco_connect spare_g3_ao21_0 A1 _06441_ Y
eco_connect spare_g3_ao21_0 A2 spare_g4_flop1 QN
eco_connect spare_g3_ao21_0 B _06457_ Y
foreach {gate pin} {_08737_ A1 _06489_ B _06487_ A3} {
  eco_connect $gate $pin spare_g3_ao21_0 Y
}

# REGISTER BLOCK, SPARE GROUP 0
# ID_VERSION 0x0103 sets bit 16 of the ID word, so the ID read joins that bit's read data ahead of
# its port buffer.
eco_connect spare_g0_ao21_0 A1 _05667_ Y
eco_connect spare_g0_ao21_0 A2 _05667_ Y
eco_connect spare_g0_ao21_0 B _05651_ Y
eco_connect output4238 A spare_g0_ao21_0 Y
