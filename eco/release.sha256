# Release 1.3's partition is release 1.2's: run 020's partition DEF (commit 0b3a652)
4d014e59b2c24f44dd084af1321a553a541be087d65cbdc1f54df7d37d27e913  build/eco/tr_reader/final.def
