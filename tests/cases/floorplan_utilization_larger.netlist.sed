s/^  INVx1_ASAP7_75t_\(R\|L\|SL\) /  BUFx24_ASAP7_75t_\1 /
