Run 01: FIR_TAPS from trial synthesis
=====================================

The plan sets ``FIR_TAPS`` within 2 to 4 after the first synthesis, to come nearest 50,000
cells. We synthesized the full RTL three times at the slow corner with registers kept
(``make trials``), each with ``FIR_TAPS`` set only for the trial.

========  ======  =========  ===================================
FIR_TAPS  Cells   Registers  Clock estimate at 888.8 ps
========  ======  =========  ===================================
2         39,002  7,064      met
3         44,208  7,722      met
4         49,755  8,380      met with 1 ps to spare (estimate)
========  ======  =========  ===================================

Four taps come nearest 50,000 (245 cells short), so the RTL default became 4, and the golden
vectors were regenerated for it. The counts are before the scan swap and before placement
repair.
