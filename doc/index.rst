Orangelotus-WGA
===============

Orangelotus-WGA is the MXFP8 weight-gradient accumulator of the FP8 training accelerator, hardened on
ASAP7 at 943 ps.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   implementation
   design_review
