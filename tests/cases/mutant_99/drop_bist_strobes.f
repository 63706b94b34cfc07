-G BIST_STROBES_ENABLED=0
