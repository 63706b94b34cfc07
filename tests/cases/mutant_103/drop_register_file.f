-G READS_FROM_REGISTER_FILE=0
