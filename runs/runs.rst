Runs
====

One line a run of the flow. Slack is at SS with the specification's derates and uncertainty, with placement parasitics and ideal clocks. Overflow and DRC count need global and detailed routing, which no run has reached yet.

========================= ======== ==================== ========== ========== ========= ========= ========= ==================================
Run                       Commit   Stage reached        WNS (ps)   TNS (ps)   Hold (ps) Overflow  DRC       Area
========================= ======== ==================== ========== ========== ========= ========= ========= ==================================
synthesis, four lanes     (a)      synthesis                                                                170,506 cells, 35,919 um2
synthesis, three lanes    d26ca0f  synthesis                                                                130,456 cells, 27,250 um2
place-first               37a90eb  detailed placement   -68.6      -1,348     +17.7                         130,956 cells
place-second              4fe5f7e  detailed placement   +2.7       0          +17.7                         132,408 cells
========================= ======== ==================== ========== ========== ========= ========= ========= ==================================

(a) The working tree just before 79ba45a, which already held most of the linker's cuts. Four lanes were not synthesized again after that commit.

Records: area-cuts.rst (lane area before the first synthesis), bist-fault.rst, mutants.rst, place-first.rst, place-second.rst.
