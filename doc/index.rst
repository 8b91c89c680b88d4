Bryozoan-IMR intra mode-list reorder unit
=========================================

The intra mode-list reorder unit (imr) of the video decoder scores the 22
candidate intra modes of each CU by template matching and returns them sorted
by cost. It is one flat block in ASAP7 at 1.0 GHz, with about 50,000 standard
cells and 22 SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   function
   interface
   microarchitecture
   integration
   design_review
