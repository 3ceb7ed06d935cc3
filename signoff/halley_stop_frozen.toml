# Written by the stop-flag ECO stage (flow/stop_edit.tcl) from its own
# record of the edits, and committed. The stage fails where its record differs.
[frozen]
start = "build/halley/final/halley.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "gen_slice[0].u_slice.r3_stop$_DFF_P_",
  "gen_slice[0].u_slice.r4_stop$_DFF_P_",
  "gen_slice[1].u_slice.r3_stop$_DFF_P_",
  "gen_slice[1].u_slice.r4_stop$_DFF_P_",
  "gen_slice[2].u_slice.r3_stop$_DFF_P_",
  "gen_slice[2].u_slice.r4_stop$_DFF_P_",
  "gen_slice[3].u_slice.r3_stop$_DFF_P_",
  "gen_slice[3].u_slice.r4_stop$_DFF_P_",
  "gen_slice[4].u_slice.r3_stop$_DFF_P_",
  "gen_slice[4].u_slice.r4_stop$_DFF_P_",
  "gen_slice[5].u_slice.r3_stop$_DFF_P_",
  "gen_slice[5].u_slice.r4_stop$_DFF_P_",
  "gen_slice[6].u_slice.r3_stop$_DFF_P_",
  "gen_slice[6].u_slice.r4_stop$_DFF_P_",
  "gen_slice[7].u_slice.r3_stop$_DFF_P_",
  "gen_slice[7].u_slice.r4_stop$_DFF_P_",
  "gen_slice[8].u_slice.r3_stop$_DFF_P_",
  "gen_slice[8].u_slice.r4_stop$_DFF_P_",
  "gen_slice[9].u_slice.r3_stop$_DFF_P_",
  "gen_slice[9].u_slice.r4_stop$_DFF_P_",
  "gen_slice[10].u_slice.r3_stop$_DFF_P_",
  "gen_slice[10].u_slice.r4_stop$_DFF_P_",
  "gen_slice[11].u_slice.r3_stop$_DFF_P_",
  "gen_slice[11].u_slice.r4_stop$_DFF_P_",
  "gen_slice[12].u_slice.r3_stop$_DFF_P_",
  "gen_slice[12].u_slice.r4_stop$_DFF_P_",
  "gen_slice[13].u_slice.r3_stop$_DFF_P_",
  "gen_slice[13].u_slice.r4_stop$_DFF_P_",
  "gen_slice[14].u_slice.r3_stop$_DFF_P_",
  "gen_slice[14].u_slice.r4_stop$_DFF_P_",
  "gen_slice[15].u_slice.r3_stop$_DFF_P_",
  "gen_slice[15].u_slice.r4_stop$_DFF_P_",
  "gen_slice[16].u_slice.r3_stop$_DFF_P_",
  "gen_slice[16].u_slice.r4_stop$_DFF_P_",
  "gen_slice[17].u_slice.r3_stop$_DFF_P_",
  "gen_slice[17].u_slice.r4_stop$_DFF_P_",
  "gen_slice[18].u_slice.r3_stop$_DFF_P_",
  "gen_slice[18].u_slice.r4_stop$_DFF_P_",
  "gen_slice[19].u_slice.r3_stop$_DFF_P_",
  "gen_slice[19].u_slice.r4_stop$_DFF_P_",
]
reason = "The r3_stop and r4_stop flops are the stop-flag change's new registers. Each is a new sink on the clock tree leaf that clocks its group's nearest register."
