Oldest-match select in the tile
===============================

The first tile found its oldest match with a pipelined minimum over the 64-bit sequence numbers of the matching entries, in groups of four over three stages. A trial mapping at SS with 40 entries missed the 1.176 ns period.

.. code-block:: text

   worst path  select level -> select level, arrival 1.37 ns, required 1.12 ns
   slack       -0.247 ns
   cells       24,004 (4,068 um2, of which 2,317 um2 flops)

Each stage held two 64-bit compares and two multiplexers in a row, and ABC mapped each compare as a chain of 10 to 15 gates of about 45 ps. A group of four alone still missed by 168 ps, and a compare written as an explicit radix-4 tree was flattened back by ABC.

Posts reach a tile in sequence order, so the order of two entries is fixed when the younger one is written. The select was replaced by an age matrix of one flop per pair of entries, behind a clock gate that opens on a post. The oldest match is the matching entry that no other matching entry is older than, and a one-hot multiplexer reads its sequence number in the cycle after the compare.

.. list-table::
   :header-rows: 1

   * - Select at 40 entries
     - Slack
     - Cells
   * - Pipelined minimum
     - -0.247 ns
     - 24,004
   * - Age matrix
     - +0.293 ns
     - 14,874

The worst path of the age matrix runs from the match vector through the blocking terms and the one-hot multiplexer to the select register, about 0.72 ns of logic. Only the tree across the tiles still compares sequence numbers, in one compare per stage. These figures come from the trial mapping and are not flow results.
