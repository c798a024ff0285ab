# Drops register 10 of chain 0 from the scan file.
0,/^  10 [+-] /{/^  10 [+-] /d}
