.. ===========================================================================
.. index.rst   Ouzel-STCH documentation
.. ===========================================================================

==========================
Ouzel-STCH stitcher macro
==========================

.. toctree::
   :numbered:
   :maxdepth: 2

   specification
   interface
   cache
   workload
   dft
   integration
   design_review
