Bannerstone-SCH
===============

Bannerstone-SCH is the DDR5 command scheduler for two DDR5-8400 channels of the server SoC. It takes requests from two mesh ports, schedules them onto four 32-bit subchannels, each with a DFI 1:4 command port, and is built in ASAP7 as a top level and a partition placed four times.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
