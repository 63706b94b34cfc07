d299c9a26cbfd6a01f5e2dcedfcbdbf33d8211c06e6a65841cb57d4da6fa5e96  build/release_1.1/final/edm_chip.def
f968f5d2ff8300d6a6131c2806971a414dd93139b05553646cfd939bbac46173  build/release_1.1/final/edm_chip.v
