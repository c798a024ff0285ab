# Rows from y = 100 um upward removed, so the same cells stand on less than half the core
/^ROW [^ ]* [^ ]* [0-9]* \(1[0-9][0-9][0-9][0-9][0-9]\|[2-9][0-9][0-9][0-9][0-9][0-9]\) /d
