# Yosys, ahead of synthesis: register arrays to flops, word by word
# We map written arrays here so that every flop keeps its array's name and word index as the RTL
# has them. Left to synth, Yosys packs words into wider ones (frame_number, twelve words of 16 bits,
# comes out as three of 64) and moves read registers into the read ports, and the rtl check then
# pairs flops with the wrong RTL bits. Arrays without a write port are constant tables and stay for
# synth, because mapped here the TAP's next-state table would let the FSM pass add a one-hot copy
# of the controller state beside the binary one.
memory_collect
memory_map r:WR_PORTS>0
