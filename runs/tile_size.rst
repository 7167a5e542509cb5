Tile size
=========

The size parameter ``TILE_ENTRIES`` may lie between 32 and 48, and it is set to the value whose tile comes nearest 23,000 cells. With the age matrix, the same trial mapping gave these counts.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Flops
     - Clock gates
     - Logic
   * - 32
     - 12,027
     - 5,073
     - 34
     - 6,920
   * - 40
     - 14,874
     - 6,400
     - 42
     - 8,432
   * - 44
     - 17,695
     - 7,086
     - 46
     - 10,563
   * - 48
     - 20,049
     - 7,788
     - 50
     - 12,211

48 entries is nearest. The flow's own synthesis at 48 entries then gave 23,148 cells (7,788 flops, 50 clock gates, 12,011 logic cells, 1,648 buffers and 1,650 inverters), and placement 23,388, so the tile meets its planned size without padding. The unit holds 384 receives, which is the figure the plan gives for the sequence counter.

At 58% utilization the tile is 92.3 um square, against the 80 um of the estimate, so the die grows to 407.4 by 243.0 um. The top's own logic synthesized to 15,105 cells against 16,000 planned.
