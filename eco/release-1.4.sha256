af0a0172c3fc1c65a7b2c4a01c6e4503a4247f7c1fc41394c45385c8fec8279b  build/1ghz/finish/capuchin_mmu.def
