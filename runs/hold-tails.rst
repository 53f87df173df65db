Hold from global route to extraction
====================================

Every routed run so far has needed the ECO for hold. We wanted to know whether a larger hold
margin at global route would leave the routed database clean, so that the ECO has nothing to do
and the design is not routed twice. The hold slack of every endpoint was read twice on the same
netlist: on the global-route estimate of the global-route database of commit 6c4e973 (the
fifth run's placement with the hook-line clock tree), and on the extraction of the same design
after detailed routing (the jemalloc trial of runs/route-memory.rst). Both sessions load both
corners and the flow's own SDC, as the stages do. The scripts stayed in the scratch folder.

::

  gr: slow setup WNS 5.9 ps, TNS 0.0 ps, hold WNS 11.1 ps, TNS 0.0 ps
  gr: fast setup WNS 286.1 ps, TNS 0.0 ps, hold WNS 4.9 ps, TNS 0.0 ps
  rt: slow setup WNS -2.0 ps, TNS -2.0 ps, hold WNS -12.3 ps, TNS -35.5 ps
  rt: fast setup WNS 294.6 ps, TNS 0.0 ps, hold WNS -10.9 ps, TNS -97.2 ps

Over 34,445 endpoints under 60 ps at FF, the routed hold slack differs from the estimate by a
median of -1.2 ps, with 1% of the endpoints at -8.2 ps or worse and the worst at -29.7 ps (-36.8
ps at SS). Every routed miss is a scan input (SI): 5 at SS and 29 at FF, 19 of them in the
ingress unit and several at the head of a chain, where scan_in's buffer drives a long wire. The
estimate makes those wires slower than the router does, so hold looks better at global route
than it is.

A margin at global route that covered the misses would buffer most of the design's scan hops:

======== ==================================== ==========================
Margin   Endpoints under it at global route   Routed misses it covers
         (SS / FF)                            (SS / FF)
======== ==================================== ==========================
10 ps    0 / 1,237                            0 of 5 / 22 of 29
15 ps    2 / 6,496                            1 of 5 / 26 of 29
20 ps    4 / 14,758                           2 of 5 / 28 of 29
25 ps    32 / 18,618                          4 of 5 / 28 of 29
======== ==================================== ==========================

Even 25 ps leaves a miss at each corner, and 18,618 hold buffers (BUFx2, 0.073 um2 each) would add about 1,360 um2 of
cells, 7% of the cell area, and their wires. The margin at global route therefore stays at 5 ps, and the ECO stays in
the flow. Its repair on this extraction needs buffers at only 6 endpoints at SS and 210 at FF
under a 5 ps margin (813 at FF under the 8 ps it keeps now, since the whole design is routed
again), so an ECO that routes only the nets it touches would route a few hundred nets.

Not done: the cause of the optimistic estimate on long scan wires (the layer that global routing
assumes against the one the router takes) was not looked into.

The seventh run (runs/route-seventh.rst) takes another way. Global route repairs hold to 8 ps,
and the scan_in ports, whose chain heads gave the largest falls, to 40 ps more; 720 hold buffers
on the sixth run's netlist. The few endpoints that routing still takes under 1 ps are then
repaired by a slower cell flavour on their paths, which keeps every wire. On that run no
endpoint needed a new cell, and the design was routed once.
