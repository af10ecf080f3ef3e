=========
maize_mre
=========

maize_mre is the write-through mirror engine of a dual-port 32GFC storage host
bus adapter, implemented in ASAP7 at a core clock of 1.0625 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
