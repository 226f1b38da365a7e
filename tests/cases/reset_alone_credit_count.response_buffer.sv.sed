# The response links' credit counts are reset only when the mem reset comes with the root reset, as at power-up, so a root reset alone leaves them where the traffic left them.
/^      if (!rst_n) begin$/{
N
s/^      if (!rst_n) begin\n\(        credit_count\[c\] <= 4'(RSP_CREDITS);\)$/      if (!rst_n \&\& !mem_rst_n) begin\n\1/
}
