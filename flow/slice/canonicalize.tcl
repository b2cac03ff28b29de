# Register arrays become one register per word before synthesis. Left to synthesis, the arrays
# written in parallel were merged into wide words (u_cull_in's eight 41-bit FIFO words came out as
# fifo[0] and fifo[1] of 164 bits), and sign-off's RTL check could not pair 327 of those registers
# with the RTL's in run R8.
memory_collect
memory_map
