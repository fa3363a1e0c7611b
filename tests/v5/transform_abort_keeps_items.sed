# Items in the stages survive an abort and run on into the next list.
/^    if (rst || abort) begin$/{
  N
  s/if (rst || abort) begin\n      item1_valid <= 1'b0;/if (rst) begin\n      item1_valid <= 1'b0;/
}
