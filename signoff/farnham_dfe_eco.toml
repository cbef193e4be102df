# ----------------------------------------------------------------------------
# farnham_dfe_eco.toml  Sign-off configuration of the metal-only change
# ----------------------------------------------------------------------------

include  = ["signoff/farnham_dfe.limits.toml", "signoff/farnham_dfe.common.toml"]
design   = "build/eco/design.json"   # the patched copy, written by make eco-source
patience = 3

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------
# files.synth is the patched RTL synthesized again. odb can name the edited
# database before routing, for the equivalence run of the edit stage.

[vars]
build = "build/flow/farnham_dfe_eco"
base  = "build/flow/farnham_dfe"
odb   = "build/flow/farnham_dfe_eco/final.odb"

[files]
synth = "$build/1_synth.v"
odb   = "$odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

[frozen]
start  = "$base/final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
# The nets that the change routes again whose V1 vias moved (242 of the 275
# on 1.1's base), which the finish stage writes and checks; a listed net that
# did not change fails the check. Their new V1 vias are the only change on M1.
except = [
  "_001805_",
  "_001806_",
  "_001837_",
  "_001838_",
  "_002692_",
  "_003754_",
  "_003755_",
  "_029273_",
  "_029274_",
  "groups[0].u_engine_group.g_engine[0].u_engine.level[0]",
  "groups[0].u_engine_group.g_engine[0].u_engine.level[1]",
  "groups[0].u_engine_group.g_engine[0].u_engine.level_far[0]",
  "groups[0].u_engine_group.g_engine[0].u_engine.level_far[1]",
  "groups[0].u_engine_group.g_engine[0].u_engine.symbol_bits[0]",
  "groups[0].u_engine_group.g_engine[1].u_engine.level[0]",
  "groups[0].u_engine_group.g_engine[1].u_engine.level[1]",
  "groups[0].u_engine_group.g_engine[1].u_engine.symbol_bits[0]",
  "groups[0].u_engine_group.g_engine[2].u_engine.level[0]",
  "groups[0].u_engine_group.g_engine[2].u_engine.level[1]",
  "groups[0].u_engine_group.g_engine[2].u_engine.level_far[0]",
  "groups[0].u_engine_group.g_engine[2].u_engine.level_far[1]",
  "groups[0].u_engine_group.g_engine[2].u_engine.symbol_bits[0]",
  "groups[0].u_engine_group.g_engine[3].u_engine.level[0]",
  "groups[0].u_engine_group.g_engine[3].u_engine.level[1]",
  "groups[0].u_engine_group.g_engine[3].u_engine.level_far[0]",
  "groups[0].u_engine_group.g_engine[3].u_engine.level_far[1]",
  "groups[0].u_engine_group.g_engine[3].u_engine.symbol_bits[0]",
  "groups[0].u_engine_group.g_engine[4].u_engine.level[0]",
  "groups[0].u_engine_group.g_engine[4].u_engine.level[1]",
  "groups[0].u_engine_group.g_engine[4].u_engine.level_far[0]",
  "groups[0].u_engine_group.g_engine[4].u_engine.level_far[1]",
  "groups[0].u_engine_group.g_engine[4].u_engine.symbol_bits[0]",
  "groups[0].u_engine_group.g_engine[5].u_engine.level[0]",
  "groups[0].u_engine_group.g_engine[5].u_engine.level_far[0]",
  "groups[0].u_engine_group.g_engine[5].u_engine.level_far[1]",
  "groups[0].u_engine_group.g_engine[5].u_engine.symbol_bits[0]",
  "groups[0].u_engine_group.g_engine[6].u_engine.level[0]",
  "groups[0].u_engine_group.g_engine[6].u_engine.level[1]",
  "groups[0].u_engine_group.g_engine[6].u_engine.symbol_bits[0]",
  "groups[1].u_engine_group.g_engine[0].u_engine.level[0]",
  "groups[1].u_engine_group.g_engine[0].u_engine.symbol_bits[0]",
  "groups[1].u_engine_group.g_engine[1].u_engine.level[0]",
  "groups[1].u_engine_group.g_engine[1].u_engine.level[1]",
  "groups[1].u_engine_group.g_engine[1].u_engine.symbol_bits[0]",
  "groups[1].u_engine_group.g_engine[2].u_engine.level[0]",
  "groups[1].u_engine_group.g_engine[2].u_engine.level[1]",
  "groups[1].u_engine_group.g_engine[2].u_engine.symbol_bits[0]",
  "groups[1].u_engine_group.g_engine[3].u_engine.level[0]",
  "groups[1].u_engine_group.g_engine[3].u_engine.symbol_bits[0]",
  "groups[1].u_engine_group.g_engine[4].u_engine.level[0]",
  "groups[1].u_engine_group.g_engine[4].u_engine.level[1]",
  "groups[1].u_engine_group.g_engine[4].u_engine.symbol_bits[0]",
  "groups[1].u_engine_group.g_engine[5].u_engine.level[0]",
  "groups[1].u_engine_group.g_engine[5].u_engine.level[1]",
  "groups[1].u_engine_group.g_engine[5].u_engine.symbol_bits[0]",
  "groups[1].u_engine_group.g_engine[6].u_engine.level[0]",
  "groups[1].u_engine_group.g_engine[6].u_engine.level[1]",
  "groups[1].u_engine_group.g_engine[6].u_engine.symbol_bits[0]",
  "groups[2].u_engine_group.g_engine[0].u_engine.level[0]",
  "groups[2].u_engine_group.g_engine[0].u_engine.symbol_bits[0]",
  "groups[2].u_engine_group.g_engine[1].u_engine.level[0]",
  "groups[2].u_engine_group.g_engine[1].u_engine.symbol_bits[0]",
  "groups[2].u_engine_group.g_engine[2].u_engine.level[0]",
  "groups[2].u_engine_group.g_engine[2].u_engine.symbol_bits[0]",
  "groups[2].u_engine_group.g_engine[3].u_engine.level[0]",
  "groups[2].u_engine_group.g_engine[3].u_engine.level[1]",
  "groups[2].u_engine_group.g_engine[3].u_engine.symbol_bits[0]",
  "groups[2].u_engine_group.g_engine[4].u_engine.level[0]",
  "groups[2].u_engine_group.g_engine[4].u_engine.level[1]",
  "groups[2].u_engine_group.g_engine[4].u_engine.symbol_bits[0]",
  "groups[2].u_engine_group.g_engine[5].u_engine.level[0]",
  "groups[2].u_engine_group.g_engine[5].u_engine.level[1]",
  "groups[2].u_engine_group.g_engine[5].u_engine.symbol_bits[0]",
  "groups[2].u_engine_group.g_engine[6].u_engine.level[0]",
  "groups[2].u_engine_group.g_engine[6].u_engine.symbol_bits[0]",
  "groups[3].u_engine_group.g_engine[0].u_engine.level[0]",
  "groups[3].u_engine_group.g_engine[0].u_engine.level[1]",
  "groups[3].u_engine_group.g_engine[0].u_engine.symbol_bits[0]",
  "groups[3].u_engine_group.g_engine[1].u_engine.level[0]",
  "groups[3].u_engine_group.g_engine[1].u_engine.level[1]",
  "groups[3].u_engine_group.g_engine[1].u_engine.symbol_bits[0]",
  "groups[3].u_engine_group.g_engine[2].u_engine.level[0]",
  "groups[3].u_engine_group.g_engine[2].u_engine.level[1]",
  "groups[3].u_engine_group.g_engine[2].u_engine.symbol_bits[0]",
  "groups[3].u_engine_group.g_engine[3].u_engine.level[0]",
  "groups[3].u_engine_group.g_engine[3].u_engine.symbol_bits[0]",
  "groups[3].u_engine_group.g_engine[4].u_engine.symbol_bits[0]",
  "groups[3].u_engine_group.g_engine[5].u_engine.level[0]",
  "groups[3].u_engine_group.g_engine[5].u_engine.level[1]",
  "groups[3].u_engine_group.g_engine[5].u_engine.symbol_bits[0]",
  "groups[3].u_engine_group.g_engine[6].u_engine.level[0]",
  "groups[3].u_engine_group.g_engine[6].u_engine.symbol_bits[0]",
  "groups[4].u_engine_group.g_engine[0].u_engine.level[0]",
  "groups[4].u_engine_group.g_engine[0].u_engine.level_far[0]",
  "groups[4].u_engine_group.g_engine[0].u_engine.level_far[1]",
  "groups[4].u_engine_group.g_engine[0].u_engine.symbol_bits[0]",
  "groups[4].u_engine_group.g_engine[1].u_engine.level_far[0]",
  "groups[4].u_engine_group.g_engine[1].u_engine.symbol_bits[0]",
  "groups[4].u_engine_group.g_engine[2].u_engine.level[0]",
  "groups[4].u_engine_group.g_engine[2].u_engine.level[1]",
  "groups[4].u_engine_group.g_engine[2].u_engine.level_far[0]",
  "groups[4].u_engine_group.g_engine[2].u_engine.level_far[1]",
  "groups[4].u_engine_group.g_engine[2].u_engine.symbol_bits[0]",
  "groups[4].u_engine_group.g_engine[3].u_engine.level[0]",
  "groups[4].u_engine_group.g_engine[3].u_engine.level_far[0]",
  "groups[4].u_engine_group.g_engine[3].u_engine.level_far[1]",
  "groups[4].u_engine_group.g_engine[3].u_engine.symbol_bits[0]",
  "groups[4].u_engine_group.g_engine[4].u_engine.level[0]",
  "groups[4].u_engine_group.g_engine[4].u_engine.level_far[0]",
  "groups[4].u_engine_group.g_engine[4].u_engine.level_far[1]",
  "groups[4].u_engine_group.g_engine[4].u_engine.symbol_bits[0]",
  "groups[4].u_engine_group.g_engine[5].u_engine.level[0]",
  "groups[4].u_engine_group.g_engine[5].u_engine.level_far[0]",
  "groups[4].u_engine_group.g_engine[5].u_engine.level_far[1]",
  "groups[4].u_engine_group.g_engine[5].u_engine.symbol_bits[0]",
  "groups[4].u_engine_group.g_engine[6].u_engine.level_far[0]",
  "groups[4].u_engine_group.g_engine[6].u_engine.level_far[1]",
  "groups[4].u_engine_group.g_engine[6].u_engine.symbol_bits[0]",
  "groups[5].u_engine_group.g_engine[0].u_engine.level[0]",
  "groups[5].u_engine_group.g_engine[0].u_engine.level[1]",
  "groups[5].u_engine_group.g_engine[0].u_engine.symbol_bits[0]",
  "groups[5].u_engine_group.g_engine[1].u_engine.level[0]",
  "groups[5].u_engine_group.g_engine[1].u_engine.level[1]",
  "groups[5].u_engine_group.g_engine[1].u_engine.symbol_bits[0]",
  "groups[5].u_engine_group.g_engine[2].u_engine.level[0]",
  "groups[5].u_engine_group.g_engine[2].u_engine.level_far[0]",
  "groups[5].u_engine_group.g_engine[2].u_engine.level_far[1]",
  "groups[5].u_engine_group.g_engine[2].u_engine.symbol_bits[0]",
  "groups[5].u_engine_group.g_engine[3].u_engine.level[0]",
  "groups[5].u_engine_group.g_engine[3].u_engine.symbol_bits[0]",
  "groups[5].u_engine_group.g_engine[4].u_engine.level[0]",
  "groups[5].u_engine_group.g_engine[4].u_engine.level_far[0]",
  "groups[5].u_engine_group.g_engine[4].u_engine.level_far[1]",
  "groups[5].u_engine_group.g_engine[4].u_engine.symbol_bits[0]",
  "groups[5].u_engine_group.g_engine[5].u_engine.level[1]",
  "groups[5].u_engine_group.g_engine[5].u_engine.level_far[0]",
  "groups[5].u_engine_group.g_engine[5].u_engine.level_far[1]",
  "groups[5].u_engine_group.g_engine[5].u_engine.symbol_bits[0]",
  "groups[5].u_engine_group.g_engine[6].u_engine.level[0]",
  "groups[5].u_engine_group.g_engine[6].u_engine.level[1]",
  "groups[5].u_engine_group.g_engine[6].u_engine.symbol_bits[0]",
  "groups[6].u_engine_group.g_engine[0].u_engine.level[0]",
  "groups[6].u_engine_group.g_engine[0].u_engine.level[1]",
  "groups[6].u_engine_group.g_engine[0].u_engine.level_far[0]",
  "groups[6].u_engine_group.g_engine[0].u_engine.level_far[1]",
  "groups[6].u_engine_group.g_engine[0].u_engine.symbol_bits[0]",
  "groups[6].u_engine_group.g_engine[1].u_engine.level[0]",
  "groups[6].u_engine_group.g_engine[1].u_engine.level[1]",
  "groups[6].u_engine_group.g_engine[1].u_engine.symbol_bits[0]",
  "groups[6].u_engine_group.g_engine[2].u_engine.level[1]",
  "groups[6].u_engine_group.g_engine[2].u_engine.level_far[0]",
  "groups[6].u_engine_group.g_engine[2].u_engine.symbol_bits[0]",
  "groups[6].u_engine_group.g_engine[3].u_engine.level[0]",
  "groups[6].u_engine_group.g_engine[3].u_engine.level[1]",
  "groups[6].u_engine_group.g_engine[3].u_engine.level_far[0]",
  "groups[6].u_engine_group.g_engine[3].u_engine.symbol_bits[0]",
  "groups[6].u_engine_group.g_engine[4].u_engine.level[0]",
  "groups[6].u_engine_group.g_engine[4].u_engine.level[1]",
  "groups[6].u_engine_group.g_engine[4].u_engine.level_far[0]",
  "groups[6].u_engine_group.g_engine[4].u_engine.symbol_bits[0]",
  "groups[6].u_engine_group.g_engine[5].u_engine.level[0]",
  "groups[6].u_engine_group.g_engine[5].u_engine.level_far[0]",
  "groups[6].u_engine_group.g_engine[5].u_engine.symbol_bits[0]",
  "groups[7].u_engine_group.g_engine[0].u_engine.symbol_bits[0]",
  "groups[7].u_engine_group.g_engine[1].u_engine.level[0]",
  "groups[7].u_engine_group.g_engine[1].u_engine.level[1]",
  "groups[7].u_engine_group.g_engine[1].u_engine.symbol_bits[0]",
  "groups[7].u_engine_group.g_engine[2].u_engine.level[0]",
  "groups[7].u_engine_group.g_engine[2].u_engine.symbol_bits[0]",
  "groups[7].u_engine_group.g_engine[3].u_engine.level[0]",
  "groups[7].u_engine_group.g_engine[3].u_engine.symbol_bits[0]",
  "groups[7].u_engine_group.g_engine[4].u_engine.level[0]",
  "groups[7].u_engine_group.g_engine[4].u_engine.symbol_bits[0]",
  "groups[7].u_engine_group.g_engine[5].u_engine.level[0]",
  "groups[7].u_engine_group.g_engine[5].u_engine.symbol_bits[0]",
  "net4514",
  "net4516",
  "net722",
  "spare_config_0_low_1",
  "spare_config_0_low_3",
  "spare_engine_0_low_3",
  "spare_engine_11_low_3",
  "spare_engine_12_low_3",
  "spare_engine_13_low_3",
  "spare_engine_14_low_3",
  "spare_engine_16_low_3",
  "spare_engine_17_low_3",
  "spare_engine_19_low_3",
  "spare_engine_1_low_3",
  "spare_engine_20_low_3",
  "spare_engine_22_low_3",
  "spare_engine_24_low_3",
  "spare_engine_25_low_3",
  "spare_engine_26_low_3",
  "spare_engine_27_low_3",
  "spare_engine_28_low_3",
  "spare_engine_29_low_3",
  "spare_engine_2_low_3",
  "spare_engine_32_low_3",
  "spare_engine_33_low_3",
  "spare_engine_34_low_3",
  "spare_engine_36_low_3",
  "spare_engine_37_low_3",
  "spare_engine_38_low_3",
  "spare_engine_40_low_3",
  "spare_engine_44_low_3",
  "spare_engine_45_low_3",
  "spare_engine_46_low_3",
  "spare_engine_47_low_3",
  "spare_engine_4_low_3",
  "spare_engine_50_low_3",
  "spare_engine_53_low_3",
  "spare_engine_8_low_3",
  "spare_engine_9_low_3",
  "spare_group_0_0_low_3",
  "spare_group_0_1_low_3",
  "spare_group_1_1_low_3",
  "spare_group_3_1_low_3",
  "spare_group_4_1_low_3",
  "spare_group_5_0_low_3",
  "spare_group_5_1_low_3",
  "spare_group_6_0_low_3",
  "spare_group_6_1_low_3",
  "spare_group_7_0_low_3",
  "spare_group_7_1_low_3",
  "spare_writer_0_low_3",
  "spare_writer_1_low_3",
  "spare_writer_2_low_3",
  "u_link_statistics.quarter_count[12]",
  "u_link_statistics.quarter_count[13]",
  "u_link_statistics.quarter_count[14]",
  "u_link_statistics.quarter_count[15]",
  "u_link_statistics.quarter_count[19]",
  "u_packet_decoder.id_decode[0]",
  "u_packet_decoder.id_decode[1]",
  "u_packet_decoder.id_decode[2]",
  "u_packet_decoder.id_decode[3]",
  "u_packet_decoder.id_decode[4]",
  "u_packet_decoder.id_select",
  "u_packet_decoder.reply_next[0]",
  "u_packet_decoder.reply_next[1]",
  "u_packet_decoder.reply_next_n[1]"
]
reason = "a metal-only change: every cell, its place and the fill stay, only V1 and the layers above change, and only the changed nets are routed again"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 275                         # the changed nets, as the edit stage writes them
max    = 275
