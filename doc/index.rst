Savusavu-DPDCAP
===============

Savusavu-DPDCAP is the predistortion capture and feedback block of a
four-transmit small-cell transceiver, built on IHP SG13G2.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   verification
