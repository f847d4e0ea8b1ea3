Contexts
========

Context format
--------------

A context is 64 bits. The low word (bits 31:0) is held in a bank's "lo" macro and the high word
(bits 63:32) in its "hi" macro.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Use
   * - 13:0
     - phase
     - Upper 14 bits of the 16-bit NCO phase after the last processed sample. The two low bits
       restore as 0, which is finer than the sine table's 10-bit address.
   * - 15:14
     - rate index r
     - Spreading factor SF = 6 + r (6 to 9). A symbol is 2\ :sup:`SF` samples.
   * - 25:16
     - frequency offset
     - Signed, added to every phase step.
   * - 34:26
     - timing offset
     - Symbol position of the packet's next sample, 0 to 2\ :sup:`SF` - 1.
   * - 50:35
     - scale
     - Requantizer SCALE, unsigned 16 bits, as in Arithmetic, section 6.1.4.
   * - 55:51
     - shift
     - Requantizer SHIFT, 0 to 31.
   * - 63:56
     - symbol count
     - Symbols completed in the packet, wrapping at 256.

Bits of the timing offset above SF are ignored on restore. Software writes each packet's initial
context before its first block arrives, as the interface specification describes.

Tags and banks
--------------

A tag is 9 bits. Bit 8 selects one of the two context banks and bits 7:0 the entry. Each bank
holds 256 contexts in two 256x32 macros that work in lockstep. Port 1 of the macros is read only
and serves restores. Port 0 takes saves and AHB accesses, saves first. A read and a write of one
address in the same cycle would give undefined read data, and the rules below prevent it.

Ownership
---------

A context is in exactly one place at a time: active in one lane, in one lane's save register, or
in its bank entry. A lane holds a tag from its restore request until the save of that context is
written to the bank. Queued, granted and loaded restores count as held, so a second lane that
meets the tag drops its block. A restore of a tag that waits in a save register is delayed
until the save is written, and it is granted no earlier than the cycle after that write. There
is no bypass from a save register to a shadow register.

The engine arbitrates each bank's ports separately.

* Port 1 grants one restore a cycle, lowest lane number first, among the requests that are not
  waiting for a save. Every lane requests at most once per block, so a request waits at most
  ``LANES`` - 1 cycles.
* Port 0 writes one save a cycle, lowest lane number first. An AHB access is issued only in a
  cycle with no save pending for that bank.

AHB access to contexts
----------------------

AHB accesses to contexts use a 64-bit staging register in the engine. A write of word 0 goes to
the staging register only. A write of word 1 is checked for ownership in the cycle in which it
is issued to port 0, and if no lane holds the tag, both words are written to the two macros in
that one cycle. A context write is therefore never torn and never meets a save of its own tag.
Restores of the tag keep the same distance from the write as from a save. Reads make the same
check and read the entry on port 0. An access to a tag that a lane holds is answered with ERROR.
The outcome of every race between AHB accesses, restores and saves is tabulated in
the interface specification.

Protocol model
--------------

The save and restore protocol (lanes, save registers, the two bank ports, the AHB staging
register and hops) is model-checked at its smallest colliding size, two lanes, one bank and two
tags, for ownership, data, order and deadlock. The findings of the models and the decisions
their writer had to take are entered here from the model runs, and each counterexample becomes
a testbench case.
