Bryozoan-IMR intra mode-list reorder unit
=========================================

The intra mode-list reorder unit (imr) of the video decoder scores the 22
candidate intra modes of each CU by template matching and returns them sorted
by cost. It is one flat block in ASAP7 at 1.0 GHz, with 22 SRAM macros on a
die of 193.32 x 289.98 um. In the closure run of commit 3835221 it had 87,073
standard cells after synthesis (86,753 without buffers and ties) and 102,914
in the routed layout with the clock tree and the repair buffers.
Release 1.1 is that layout with one functional ECO to the memory test (two
AND2 cells and five nets, doc/integration.rst, Release 1.1); its patched RTL
synthesizes to 87,262 cells, and its layout holds 102,916.
Release 2.0 is a 1.1 GHz grade of release 1.1 in the same outline and pins
(doc/integration.rst, Release 2.0; runs/grade_1g1.rst).
Release 2.1 is release 2.0's layout with 152 groups of spare cells (2,144
cells) for metal-only fixes (doc/integration.rst, Release 2.1;
runs/spare_2.1.rst).

.. toctree::
   :maxdepth: 2

   specification
   function
   interface
   microarchitecture
   integration
   design_review
