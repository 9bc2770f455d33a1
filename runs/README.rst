Runs
====

``runs.csv`` holds one row for each placement run that decided something, and each has a record here under
its name. Timing is at the slow corner (SS, 0.63 V, 100 C) with the functional constraints, on wires estimated
from the placement and with ideal clocks, so hold figures mean little before the clock tree. Overflow is the
placement density overflow at the end of global placement, since no run has been routed yet. Area counts
cells and macros. The SRAM views are typical only, so every figure that a macro path sets is an estimate.
