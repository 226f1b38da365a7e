s/^set core_width 265\.734$/set core_width 279.018/
