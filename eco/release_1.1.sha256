b56319a38a3a5087f6fac27bbfb38b7c748b17eda6870bdbf884d7e8cf9f552b  build/release_1.1/final/edm_chip.def
644f25daefeb209c673458f7e5d7644f26925d412f867975891baa7b4961a507  build/release_1.1/final/edm_chip.v
