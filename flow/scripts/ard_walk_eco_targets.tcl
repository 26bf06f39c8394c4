# ECO edits of the routed walk, from the sign-off of build/ard_walk/results/6_final.odb

# Output ports near the 150 ps slew limit at SS with the budget's 10 fF load. Their buffers stand
# 50 to 60 um from the pins, so the wire is most of the load, and 3 fF more wire adds 20 ps.
# A first round upsized only the 11 ports over the limit (150.3 to 166.2 ps). The router then
# took two neighbours in the bundle on longer detours (133 to 155 ps and 134 to 152 ps), so every
# port over 125 ps in either sign-off run is upsized. BUFx6f brings the worst of the first 11 to
# 127 ps on the old wires, against 145 ps with BUFx4f, and to 99 ps on the new ones.
set eco_port_buffer BUFx6f
set eco_slow_ports {
  feat_ready beat_data[102]
  beat_header[28] beat_header[30] beat_header[31] beat_header[32] beat_header[33] beat_header[35]
  beat_header[36] beat_header[37] beat_header[40] beat_header[41] beat_header[42] beat_header[43]
  beat_header[46] beat_header[47] beat_header[48] beat_header[50] beat_header[52] beat_header[55]
  beat_header[56] beat_header[57] beat_header[58] beat_header[60] beat_header[61]
}

# Hold at FF, -3.3 ps from scan_in[3], in both modes. One BUFx2 adds 13.7 ps and leaves only
# +6 ps, less than the 4 to 6 ps that flat timing at the top takes off a block's hold, so two
# go in series (+17 ps). Setup of the path keeps +249 ps at SS.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_pins {
  {u_crossbar.candidates[0][157]$_SDFF_PN0_/SI} 2
}
