Lane area cuts before the first full synthesis
==============================================

The first unit syntheses of the lane (Yosys with the flow's ASAP7 mapping, LVT, RVT and SLVT at SS, each unit as its own top) counted about 44,000 cells a lane, three times the plan's estimate. The cause was tables kept in flip-flops: per-chain word counts, the per-contour ring count, and the kept-count table, each with 64 entries and a 64-to-1 read multiplexer.

The ring length and the kept count can both be found by walking the ring, which the simplifier and the lane egress do anyway. We removed the counts and dropped the reset from every data register whose value after reset is never read.

============================== ========= =========
Unit (cells a lane)            Before    After
============================== ========= =========
linker with records and queues 37,778    23,054
of which records               27,824    16,205
extractor                      4,488     3,690
simplifier with measure        13,913    7,447
lane egress                    1,826     963
============================== ========= =========

Every unit bench against the reference model passed before and after, and the linker was run beside its first version on the same inputs, with identical writes cycle by cycle. The price is a later frame end (up to about 66 cycles with 64 chains, from a slower parent pass) and an egress that walks each ring twice, once to count and once to send.

The records are still 16,000 cells a lane, because chain aliases, left neighbours, contour heads, types and parents stay in flip-flops. Moving them into memory is the next large cut, and is not done.
