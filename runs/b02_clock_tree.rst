Clock tree from the corner pad
==============================

Stage: clock tree synthesis on the stitched placement (10,335 sinks of
``clk``, 104 clock gates, 20 SRAM clock pins), 6 threads, timed in ``func``
at the slow corner with placement parasitics. Arrivals are counted from the
``clk`` pad's input and carry the 5% late derate.

Three faults came first. The placed database held 1,787 buffers that
placement had put on the clock nets, which ``flow/cts.tcl`` now removes by
name before the tree is built (an empty name list would make
``remove_buffers`` take every buffer, so the script stops on a mismatch).
The tree builder found no clock (``CTS-0083``) while the constraints were
read with ``-mode``, so this stage reads ``func`` without a mode. And the
stock settings built a tree 15 to 16 buffers deep on the registers::

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 5913
   [INFO CTS-0102]  Path depth 15 - 16

with ``sg13g2_buf_16`` at every level, 954 dummy loads and a repeater every
100 um. Taps 500 um apart and ``sg13g2_buf_8`` at the leaves took most of
the depth out.

The remaining spread came from the clock gates. The tree builder hangs the
gates on the same tree as the SRAMs and balances that tree against the
registers at the gates' clock pins, so every register behind a gate arrives
later by the gate and its own subtree. ``u_win_stats.u_ring_gate`` (704
registers) and the two row buffer gates (448 each) arrived 0.75 ns after the
ungated registers.

Fix. ``flow/clock_balance.tcl`` measures, in three rounds, the mean arrival
of each gate's registers against the median of the ungated ones, and moves
the gate's clock pin to the tree net within 1,000 um whose arrival, with
0.2 ns a millimetre of wire, comes closest to the wanted one. Each SRAM clock
pin moves in the same way to lead the registers by 0.3 ns. Gates and SRAMs
that are still early then get up to three ``sg13g2_buf_4`` in series.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Tree cells
   * - stock, taps 100 um, ``buf_16`` leaves
     - 4.23
     - 1.42
     - 2,703 buffers, 954 dummies
   * - taps 500 um, ``buf_8`` leaves
     - 3.50
     - 1.60
     - 87,483 um2 with dummies
   * - the same on the later placement
     - 3.93
     - 1.71
     - 
   * - after three rounds of balancing and 26 delay buffers
     - 3.32
     - 0.73
     - 

Skew here is over every sink, the SRAM clock pins and their lead included.
The balancing works on placement parasitics, and the routed design read
more skew than this (see the final figures in the back-end runs), so the
skew target of 0.6 ns is not met yet.
