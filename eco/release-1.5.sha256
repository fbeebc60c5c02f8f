9d4610d7b70e3df77d2a7caae6803caf2bb7ffc967878c29793e383c58e425cd  build/1ghz_lp/finish/capuchin_mmu.def
