Ironbridge-RTR group router
===========================

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   model_checking
