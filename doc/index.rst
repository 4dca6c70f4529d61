Phase detector
==============

The phase detector is the digital core of the accelerator synchronization chip. It locks four lasers to the machine
RF, with one slice per laser and a top level that holds the register port, the capture buffers, the adaptation
engine and the loop port to the laser-lock controller. It is built in IHP SG13G2 with clk_dsp at 133.3 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   flow
   integration
   design_review
   verification
