93e4fd769132bf3bc51f06aaff38d404cbd24c56928f95e1b5582115502be4fb  build/eco3/layout/capuchin_mmu.def
