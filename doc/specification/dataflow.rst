Function and data flow
======================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Unit
     - Count
     - Function
   * - ``bhs_beam_fifo``
     - 8
     - Asynchronous FIFO of one beam port. 16 entries of {sob, I, Q} with Gray pointers, and a
       4-entry tag queue written at each start of block.
   * - ``bhs_sample_switch``
     - 1
     - Routes the head of each lit beam's FIFO to its lane and drains the FIFOs of beams that no
       lane carries.
   * - ``bhs_hop_scheduler``
     - 1
     - Dwell plan (two banks of 32 dwells), commit, lane allocation, hop distribution and the
       lanes' clock-gate enables.
   * - ``bhs_ahb_slave``, ``bhs_ahb_bridge``
     - 1
     - AHB-Lite protocol on hclk, and the request and acknowledge bridge into clk_core for every
       register and context access.
   * - ``bhs_control_registers``
     - 1
     - Counters, status and the register decode on the core side.
   * - ``bhs_context_engine``
     - 1
     - Bank arbitration, the ownership table, the lane-to-bank crossbar, the AHB staging
       register.
   * - ``bhs_context_bank``
     - 2
     - Two 256x32 macros in lockstep, holding the low and the high word of 256 contexts.
   * - ``bhs_lane``
     - ``LANES``
     - Block control, delay line, shadow, active and save contexts, and the data path below.
   * - ``bhs_chirp_nco``, ``bhs_sine_table``
     - per lane
     - Phase-and-rate accumulator with its restore mux, and a quarter-wave table of 256 entries.
   * - ``bhs_complex_mixer``
     - per lane
     - Four 10x10 signed Baugh-Wooley multipliers with Dadda reduction, and the complex sums.
   * - ``bhs_requantizer``
     - 2 per lane
     - Scale, round, shift and clamp of one 21-bit sum to 8 bits.
   * - ``bhs_symbol_writer``
     - per lane
     - Packs two samples a word into the lane buffer (512x32 macro) and frames symbols.
   * - ``bhs_output_arbiter``
     - 1
     - Reads complete symbols from the lane buffers and drives the 64-bit stream.
   * - wrappers
     -
     - ``bhs_sram_256x32``, ``bhs_sram_512x32``, ``bhs_clock_gate``, ``bhs_clock_mux``,
       ``bhs_sync``, ``bhs_reset_sync``.

Data flow
---------

Each beam port writes its samples into its FIFO on clk_chan. The FIFO's head is read on
clk_core, and the sample switch passes the head of the beam that each lane carries to that lane.
A lane reads at most one sample a cycle. At a start of block it compares the block's tag with its
active context and asks the context engine for a restore when they differ. The sample then
passes a delay line of ``DELAY`` stages, which hides the restore, and enters the NCO, the sine table, the mixer and the two requantizers. The symbol writer packs the 8-bit
results into the lane buffer, and the output arbiter sends each complete symbol out as beats of
four samples.

The lane pipeline has about twelve stages from the switch to the buffer write. The NCO is a
one-cycle loop, the sine table takes two stages (lookup, quadrant correction), the mixer two
(partial products with Dadda reduction, then the final adds and the complex sums), and each
requantizer three (multiply, rounding add, shift and clamp). The split of the remaining stages
follows synthesis timing at the slow corner.

Arithmetic
----------

The data path is bit-exact, and the reference model follows the same rules.

The NCO holds a 16-bit phase p. A sample at symbol position n (0 to 2\ :sup:`SF` - 1) is mixed
with the local oscillator at phase p, after which

   p <= p + f(n) + sext16(frequency offset), modulo 2\ :sup:`16`,

   f(n) = (0x8000 - n * 2\ :sup:`16-SF`) modulo 2\ :sup:`16`.

f(n) is the downchirp. It starts at half the sample rate and falls by 2\ :sup:`16-SF` per
sample, so the sweep covers the band once per symbol, and the rate and the start frequency are
shifts of the rate index. A restore sets p to the saved 14-bit phase with two zero bits below
it. A block whose tag equals the lane's active context leaves p unchanged.

The oscillator address is a = p[15:6]. The quadrant is a[9:8] and the table index k = a[7:0].
The quarter-wave table holds T[k] = round(511 sin(2 pi (k + 0.5) / 1024)) for k = 0 to 255,
rounded half away from zero, so every entry lies between 1 and 511.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Quadrant
     - sine
     - cosine
   * - 0
     - +T[k]
     - +T[255-k]
   * - 1
     - +T[255-k]
     - -T[k]
   * - 2
     - -T[k]
     - -T[255-k]
   * - 3
     - -T[255-k]
     - +T[k]

The mixer multiplies the signed 10-bit sample (xi, xq) by the oscillator. The products are
exact and the 21-bit signed sums are

   yi = xi * cos - xq * sin,  yq = xi * sin + xq * cos.

Each sum passes a requantizer with the packet's 16-bit unsigned SCALE and 5-bit SHIFT, following
Arithmetic, section 6.1.4, without its ReLU input:

   out = clamp((y * SCALE + r) >>> SHIFT, -128, 127), with r = 2\ :sup:`SHIFT-1` for SHIFT > 0
   and r = 0 for SHIFT = 0.

The shift is arithmetic, so halves round toward plus infinity for both signs. The output sample
is {Q[7:0], I[7:0]}.
