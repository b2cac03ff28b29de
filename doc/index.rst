Llandovery-OCU
==============

Llandovery-OCU is the occlusion-query and predicated early-cull cluster of a GPU, built in ASAP7 for
1.0 GHz. Four mirrored slice partitions hold the tile depth summaries and the sample counters, and the
spine between them decodes commands, retires queries and decides predicated draws.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
   release
