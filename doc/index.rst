Etching-ACD
===========

Etching-ACD is the adjacent-channel joint SOQPSK-TG detector of the flight-test telemetry
receiver. It is a flat block in IHP SG13G2 with about 32,000 standard cells and 13 SRAM macros,
clocked at 117.5 MHz. The receiver carries two instances, one for each diversity channel.

.. toctree::
   :maxdepth: 2

   specification
   interface
   control
   tracker
   canceller
   detector
   test_plan
   design_review
   integration
   revision_b
   release_1_1
   release_1_2
   release_1_3
