Muscatine-BHS specification
===========================

Muscatine-BHS is the uplink beam-hopping scheduler, sample switch and dechirp bank of the
multibeam satellite IoT payload ASIC. It is built in sky130hd as one flat block with four lanes and
eight SRAM macros, and runs its main logic on clk_core at 83.3 MHz (12.0 ns). This specification
describes revision B of the four-lane block (level ``muscatine_bhs4b``, release 2.1), which keeps the
function, registers, ports, outline and pin sides of release 1.2 and draws less power through
clock gating.

The payload forms eight uplink beams. A hop plan, written over a 32-bit AHB-Lite port, lights at
most ``LANES`` of them in each dwell, and the block steers every lit beam through a sample switch
onto a dechirp lane of its own. A lane multiplies the beam's samples by a downchirp, requantizes
the product to 8-bit I/Q and collects whole chirp symbols in its lane buffer. Complete
symbols leave on one 64-bit valid/ready stream to the FFT demodulator. A packet's state (its
context) is saved to a context bank when a lane moves on to another packet, and restored when
the packet's next block arrives, so bursts continue across hops. Each lane finishes one 64-sample
block every 66 clk_core cycles, back to back across contexts, which gives 323 Msample/s with
the four planned lanes.

The ports and registers are given in the interface specification, and the chip team's notes in
the integration notes. The review of the plan is kept in the design review.

The RTL was frozen at commit 2c322c4 for release 1.0. Since then the four-lane block has taken its
lane count from a define (``BHS_LANES``), release 1.2's ``STREAM_STALLS`` counter and register map
revision have been merged in, and revision B adds the clock gates listed in the power chapter. Any
further change needs a reason from a sign-off report, a review or a failing test, and its commit
names that reason. The outline is that of releases 1.1 and 1.2, a core of 2,873.62 x 1,917.60 um
(5.510 mm2) and a die of 2,893.86 x 1,939.36 um (5.612 mm2), derived in the floorplan chapter and
fixed.

.. toctree::
   :maxdepth: 2

   specification/dataflow
   specification/lanes
   specification/contexts
   specification/hops
   specification/stream
   specification/status
   specification/resets
   specification/clocking
   specification/power
   specification/floorplan
   specification/sizing
