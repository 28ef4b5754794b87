r01: first synthesis and the context count
==========================================

We synthesized the whole block at the slow corner with ``NUM_CONTEXTS`` at 8 and then at
4, to set the context count nearest the planned 50,000 cells.

.. list-table::
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - cells
     - registers
     - area (um\ :sup:`2`, macros included)
     - estimated slack at 941 ps
   * - 8
     - 59,551
     - 19,732
     - 20,954
     - met
   * - 4
     - 53,182
     - 17,160
     - 19,843
     - +2 ps

A context costs about 1,590 cells (its 590 bits of state, its share of the header
builder's read mux and the walker's position), against the plan's 1,300. Even at 4, the
low end of the accepted range, the block is 6% over 50,000, so we set 4 and corrected
the plan's size table to the measured units. No logic was added or removed for size.

The rate was checked at 4, 5, 6 and 8 contexts with the bench's workload, latency,
random and gather runs: 66.0 cycles per packet and 9 cycles of latency at every count.

The cells by unit, from a synthesis run that kept the hierarchy at 8 contexts:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ICRC
     - 12,035
   * - staging and read-ahead buffer, with collars
     - 11,401
   * - context table
     - 8,695
   * - gather walker
     - 5,438
   * - realigner
     - 5,391
   * - header builder
     - 4,829
   * - configuration memories and arbiter
     - 4,527
   * - output
     - 2,908
   * - request queue
     - 2,639
   * - register port
     - 1,733
   * - segmenter
     - 752
   * - memory BIST
     - 691
   * - intake
     - 546
   * - TAP
     - 169

The latest path of the estimate runs from the QP context memory's output register to
its pin register in the arbiter, met by 2 ps. Placement will tell more.
