Update visibility and the cull rate
===================================

The specification first required a request accepted in cycle n to see every summary update accepted on
``drK_`` in cycle n - 2 or earlier. The bench's workload run with an update on every beat of every link
measured it on the RTL before commit 0ba3dca:

.. list-table::
   :header-rows: 1

   * - RTL
     - cull rate with updates
     - worst latency with updates
   * - requests held while a depth-result port register held an update
     - 1.4%
     - not reached
   * - requests not held (commit 0ba3dca)
     - 51.1%
     - 18 cycles

Holding requests was the only way to keep the n - 2 rule once the update buffer was full, because beats
waiting in the port registers and the slice's skid buffer are outside the buffer that the lanes search.
The rule was not needed for correctness: within one epoch and one compare direction a tile's bounds only
tighten, so a request that uses the older summary culls less, never wrongly, and a summary clear is
covered by the epoch. The specification now leaves the order of an update and the requests in flight with
it free, and bounds it at 300 cycles. The stall was removed, and the specification's floor of 40% with
updates holds.
