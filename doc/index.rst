Mantova-BRC
===========

Mantova-BRC is the band recombiner of a sampling-downconverter oscilloscope
ASIC.  It aligns the four bands that the harmonic mixer folds onto the
digitizers, delays each by a programmed number of samples and a programmed
fraction of a sample, cancels the image that each band carries from its
conjugate partner, and sends two corrected complex samples a cycle at 1.0 GHz
to the synthesis filter.  It is built in ASAP7 as one flat block with ten SRAM
macros, and the ASIC carries two copies.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   releases
   handoff
   design_review
