Dunnock-PWL
===========

Dunnock-PWL is the piecewise-linear switch-state solver of the real-time
power-electronics simulator, a flat ASAP7 block that closes at 1.15 GHz with
four solver lanes and 32 table macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
