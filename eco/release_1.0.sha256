2447af2cce725ebdc8a92abee7ea7a2a469b860ce5cc056d3cfa1e6deae794bb  build/final/edm_chip.def
ad2edf8822d1cb448f2ef70d7148bd6fdb14b00fa140bd22c41f5cac0e4de541  build/final/edm_chip.v
