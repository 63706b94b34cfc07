6479cb8562847005f8e81dfcca87b26f23acd3e92e82f9bb30d21ae6dda35442  build/final/edm_chip.def
2dac7c9bf706827f3e9837944915c06e6d9842fd9fb7067ca07f66371c98d092  build/final/edm_chip.v
