BIST reported no fault
======================

The top-level bench run ``+test=bist_fault`` forced data bit 0 to 0 in lane 2's chain-end table model and ran BIST through the TAP. The BIST data register read done with every fail bit clear::

  BENCH FAIL: BIST with a fault in g_lane[2].u_lane.u_chain_table reads fail bits 0x0,
  expected bit 9 alone (at 27212.4 ns, start)

The same fault corrupted vertices in ordinary traffic, so the model was right. The wrappers' sticky fail flags were reset by the lane clear that the BIST controller pulses at the end of every run, so they were cleared before the TAP could capture them. The wrappers now take the core reset alone, and the lane clear still resets the rest of the lane.

After the change the run reads bit 9 alone, and a clean run after it passes. All other runs were unchanged.
