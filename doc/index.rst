Leafhopper-EFEC
===============

Leafhopper-EFEC is the enhanced-FEC error analyzer of the transport tester, a flat hard block on IHP
SG13G2 that decodes, counts, re-encodes and retransmits an OTU3, OTU2 or OTU2e line at one 320-bit word
per cycle.

.. toctree::
   :maxdepth: 2

   specification
   codes
   interface
   integration
   design_review
