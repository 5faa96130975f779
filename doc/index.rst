Grouped-convolution engine
==========================

The engine is a weight-stationary systolic array of INT8 cells for grouped
convolutions, hardened in ASAP7 at 1.1 GHz.

.. toctree::
   :maxdepth: 2

   interface
   specification
   integration
   design_review
