add81d99a4ce7bcef3128fc5f9b148bba90a214c6c6fd12f648f332db858a55b  build/finish/capuchin_mmu.def
