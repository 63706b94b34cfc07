d65f80f24199c7c72217bdf03cc909e23d4ff3225f245f656346df2b62745678  build/release_1.2/final/edm_chip.def
12fd3eaebe7830cc41ea74c0054f74a4ed9ad77c34508da9e2ba61f0f1a27add  build/release_1.2/final/edm_chip.v
