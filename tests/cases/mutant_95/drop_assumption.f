-G REQ_LOW_IN_RING_RESET=0
