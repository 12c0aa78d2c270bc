# Digests of release 1.0's bank, written by make eco-banks-record (eco/bank_digest.tcl)
6a8f5a8615a2524480c518103aefd5dca0d0a8d98beea614b471585bf16bfbe6 build/layout/hailstone_bank/final.gds
6154df61a5e642bf63c9d5d1ed5d363198f0cd5f0063ffc0e4e21bbfb7f3b3a5 build/layout/hailstone_bank/final.def
6cf27e665501401983376617176b2df94f65feb3f16148c5f3f3a6cceb478384 build/layout/hailstone_bank/final.v
b4d559bedcd42cef888bf298cfabfdd53fb03ae3b3858162aebfbd32a811019b build/layout/hailstone_bank/final.spef
1f2ea1bfdeca0e2bf6894dc9bbc6f7dbe52f8339bb9dffc5c12961307d36a5b6 build/views/hailstone_bank/hailstone_bank.lef
bdfddb80841be8288b4065f0f9460626bad5e68d30fac58a647261c1fed96cba build/views/hailstone_bank/hailstone_bank_slow.lib
1ecfc8c11374ef9667284f5a55ce1f9ce65280775976aadbaae98dfd2f03b4e0 build/views/hailstone_bank/hailstone_bank_typical.lib
09ad0a08d7e4015a87d75636a79e7aa25f9ca8c2acb73cc34359c338db89778a build/views/hailstone_bank/hailstone_bank_fast.lib
