# Every arc chord after the first waits one cycle before it issues.
/^  assign credit = credits != 3'd0;$/a\
\
  logic arc_pace;\
\
  always_ff @(posedge clk)\
    arc_pace <= decode_state == DECODE_ARC && !arc_pace;
/^      DECODE_ARC: begin$/,/^      end$/{
  s/issue = credit;/issue = credit \&\& arc_pace;/
  s/take_entry = credit \&\& last_chord;/take_entry = credit \&\& arc_pace \&\& last_chord;/
}
