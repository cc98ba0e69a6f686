Dracaena-ACQ
============

Dracaena-ACQ is the BOC(1,1) acquisition engine for Galileo E1 and GPS L1C pilots, one flat block
on sky130_fd_sc_hd.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   design_review
   integration
