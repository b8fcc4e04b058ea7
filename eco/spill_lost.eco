# Release 1.3 on release 1.2's base: status bit 18 spill_lost and identity bits 7:4.
# Net names are odb's. A name that ends in _n is the inverse of what it names.

# spare cells used, by group
spare spare_03_flop
spare spare_03_nor2
spare spare_03_inv1
spare spare_03_nand2
spare spare_03_aoi21
spare spare_03_inv0
spare spare_03_mux2
spare spare_16_nand2
spare spare_16_nor2
spare spare_16_aoi21
spare spare_16_inv0
spare spare_16_inv1
spare spare_16_mux2
spare spare_17_nor2
spare spare_17_aoi21
spare spare_17_inv0
spare spare_17_mux2

# new nets
net u_csr.spill_lost
net spill_lost_clear
net spill_lost_clear_n
net spill_lost_hold_n
net spill_lost_next
net spill_lost_next_n
net spill_lost_data
net scan_enable_n
net identity_index_n
net identity_select
net identity_scan_enable_n
net identity_scan_enable
net identity_scan_in
net status_select
net status_scan_enable_n
net status_scan_enable
net status_scan_in

# The register is the DFFHQNx1 of group 03 on the csr cluster gate's leaf that clocks root_bank.
# It has only QN, so D takes the inverse of the next state and QN is spill_lost itself.
pin spare_03_flop CLK clknet_1_1__leaf_u_csr.cluster_clk
pin spare_03_flop D spill_lost_data
pin spare_03_flop QN u_csr.spill_lost

# Next state, set over clear:
# ~reset & (count_event[3] | spill_lost & ~(control_load & register_write_data[2])).
# _05021_ is control_load inverted, _17858_ register_write_data[2] inverted,
# _00144_ count_event[3] inverted and net2549 the csr reset.
pin spare_03_nor2 A _05021_
pin spare_03_nor2 B _17858_
pin spare_03_nor2 Y spill_lost_clear
pin spare_03_inv1 A spill_lost_clear
pin spare_03_inv1 Y spill_lost_clear_n
pin spare_03_nand2 A u_csr.spill_lost
pin spare_03_nand2 B spill_lost_clear_n
pin spare_03_nand2 Y spill_lost_hold_n
pin spare_03_aoi21 A1 _00144_
pin spare_03_aoi21 A2 spill_lost_hold_n
pin spare_03_aoi21 B net2549
pin spare_03_aoi21 Y spill_lost_next
pin spare_03_inv0 A spill_lost_next
pin spare_03_inv0 Y spill_lost_next_n

# Scan multiplexer on scan_en (net5405), in chain 0 between root_bank and drain_start.
pin spare_16_inv1 A net5405
pin spare_16_inv1 Y scan_enable_n
pin spare_03_mux2 A1 net5405
pin spare_03_mux2 A2 _04786_
pin spare_03_mux2 B1 scan_enable_n
pin spare_03_mux2 B2 spill_lost_next_n
pin spare_03_mux2 Y spill_lost_data
move drain_start$_SDFF_PN0_ SI _04786_ u_csr.spill_lost
chain spare_03_flop after root_bank$_SDFFE_PN0P_

# Identity bit 4 reads 1. Its payload flop takes its scan input while scan_en or the identity
# read is high, and that input is 1 outside shift: the flop's own multiplexer does the OR, so
# the data path into D, which has the least slack, is left as it was. net2260 is "no register
# read", and the group's NAND2 of net2423 and _13304_ repeats _17733_, "index not 0x00".
# _17733_ itself is left alone, since its weak NAND2x1 already drives 42 um to eight loads and
# one more load took its slew at SS to 315 ps against the limit of 320.
pin spare_16_nand2 A net2423
pin spare_16_nand2 B _13304_
pin spare_16_nand2 Y identity_index_n
pin spare_16_nor2 A net2260
pin spare_16_nor2 B identity_index_n
pin spare_16_nor2 Y identity_select
pin spare_16_aoi21 A1 net5405
pin spare_16_aoi21 A2 net5405
pin spare_16_aoi21 B identity_select
pin spare_16_aoi21 Y identity_scan_enable_n
pin spare_16_inv0 A identity_scan_enable_n
pin spare_16_inv0 Y identity_scan_enable
pin spare_16_mux2 A1 _04521_
pin spare_16_mux2 A2 _04521_
pin spare_16_mux2 B1 scan_enable_n
pin spare_16_mux2 B2 scan_enable_n
pin spare_16_mux2 Y identity_scan_in
move trie_sram_write_data\[1028\]$_SDFF_PP0_ SE net5405 identity_scan_enable
move trie_sram_write_data\[1028\]$_SDFF_PP0_ SI _04521_ identity_scan_in

# Status bit 18 reads spill_lost, by the same means on its payload flop. _17868_ is "index not
# 0x06".
pin spare_17_nor2 A net2260
pin spare_17_nor2 B _17868_
pin spare_17_nor2 Y status_select
pin spare_17_aoi21 A1 status_select
pin spare_17_aoi21 A2 u_csr.spill_lost
pin spare_17_aoi21 B net5403
pin spare_17_aoi21 Y status_scan_enable_n
pin spare_17_inv0 A status_scan_enable_n
pin spare_17_inv0 Y status_scan_enable
pin spare_17_mux2 A1 _04475_
pin spare_17_mux2 A2 _04475_
pin spare_17_mux2 B1 scan_enable_n
pin spare_17_mux2 B2 scan_enable_n
pin spare_17_mux2 Y status_scan_in
move trie_sram_write_data\[1042\]$_DFF_P_ SE net5403 status_scan_enable
move trie_sram_write_data\[1042\]$_DFF_P_ SI _04475_ status_scan_in
