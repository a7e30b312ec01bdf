Sweep velocity corrector
========================

``svc`` resamples the four detector streams of the swept-laser analyzer onto a uniform
optical-frequency grid. It is a flat sky130hd block that runs at 90 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   releases
   design_review
