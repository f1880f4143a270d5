ZDEC
====

ZDEC is the depth-tile decompressor and sampler in front of each texture unit, hardened flat in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   model_checking
   release-1.0
   release-1.1
