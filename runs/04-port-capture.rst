Run 04: ports captured beside their pins, scanner paths shortened
=================================================================

The placed timing of run 03 still had its worst endpoints in the scanner
(`credits_q`, `beats_q`, `next_row_q`, +37.5 to +54.7 ps) and in the memory
port (`u_mem.stale_q`, +43.3 ps). The last came from a real fault against
the port rules of the plan: `mem_rsp_valid` fed an 8-bit counter in the same
cycle instead of a flop beside its pin, and `mem_wr_ready` and
`replay_ready` reached hundreds of enables. The scanner paths began at the
bitmap macro output (218 ps plus the 10% derate) and went through the
dirty count and the pacing decision, and the next dirty row was a search of
about 35 gate levels.

The RTL now captures every accepted return and request in a flop, gives the
write and replay ports a port register with a two-entry ring, adds an
issued group's word count to the scanner's model one cycle later, searches
the next dirty row over an 8 x 8 group summary, and splits the compaction
select over two stages (commit a9ba37b).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit ee586ab)
     - After (commit a9ba37b)
   * - Placed WNS, SS, func, ideal clocks
     - +37.5 ps
     - +47.4 ps
   * - Worst endpoint
     - `u_scanner.credits_q[7]`
     - `u_compactor.control_2_q[88]`
   * - Synthesized cells
     - 27,436
     - 26,719
   * - Registers
     - 8,993
     - 9,054

The bench passed before and after, with the full save at 544 cycles, and
the placed netlist was proved equal to the RTL.
