Skeena-MAP
==========

Skeena-MAP maps 32 storage and Ethernet clients into ODU0 and ODUflex
tributaries of four ODU4 payload streams, built in ASAP7 at 1.35 GHz as a
hardened client partition placed four times under a top level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   plan
   integration
   design_review
   verification
