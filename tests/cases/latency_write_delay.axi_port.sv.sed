# Writes wait one clk_mem cycle in their staging register before they are taken, so each reaches AXI a clk_mem cycle late.
/^  assign take_w = stage_w_valid && /{
i\
  logic stage_w_seen;\
\
  always_ff @(posedge clk) begin\
    stage_w_seen <= rst_n && stage_w_valid && !take_w;\
  end\

s/stage_w_valid && /stage_w_valid \&\& stage_w_seen \&\& /
}
