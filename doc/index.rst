jfe
===

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   releases
   design_review
   models
