14c3a794d64ffd3050bce5999717d75f23d4955c55c805da722c6188cdb334b0  build/release_1.2/final/edm_chip.def
2ae154023779d1e8bc6ad16e0abdba8f6440d66c01206e2d8ecdf7987c4d1f86  build/release_1.2/final/edm_chip.v
