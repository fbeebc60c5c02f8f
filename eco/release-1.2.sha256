fa1be0321194be9b976442019fb2cef4aa2be405717296be94725f7a68b69b06  build/eco2/layout/capuchin_mmu.def
