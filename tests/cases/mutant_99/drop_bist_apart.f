-G BIST_APART=0
