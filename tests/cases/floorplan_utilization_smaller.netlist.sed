/^  DFFHQNx1_ASAP7_75t_R /,/^  );$/d
