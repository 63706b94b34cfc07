-G PROCESSING_READS_OTHER_BUFFER=0
