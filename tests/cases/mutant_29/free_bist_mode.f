-G BIST_MODE_SYNCHRONIZED=0
