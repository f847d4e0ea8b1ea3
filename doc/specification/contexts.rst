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

Logic that never acts
---------------------

Two pieces of the lane's bookkeeping are in the RTL for cases that the timing above rules out. They are
listed here because no test can reach them, and the lane checks (``make lane-checks``) assert on every run of
the testbench that they never act.

``hop_save_pending`` holds a hop's leave when the switch's marker reaches the NCO while the lane's previous
save is still unwritten. That case cannot occur. While a context is active, any save that the lane still has
outstanding was made at or before the context's activation. The block that activated it was read DELAY - 1
cycles earlier, and a hop in that time cancels the restore, so the lane's hop register changes at least one
cycle after the activation, and the marker reaches the NCO DELAY cycles later. Port 0 writes one save a cycle,
lowest lane first and ahead of AHB accesses, so the save of lane l is acknowledged at most l + 2 cycles after
it is made. The marker therefore arrives at least DELAY - ``LANES`` = 4 cycles after the lane's last save. The
``cuts`` run drives the closest case, and the lane checks measured 4 cycles on lane 2.

``previous_block_open`` returns the block bookkeeping to its state before a dropped block. After a reset or a
hop no block is open. If the first start of block that the lane then reads is dropped, the flag restores that
closed state, so the next start of block is not a cut, and a cut there would change nothing either. A reset or
a hop also clears the expected tag, so that start of block is a restore, which never realigns a symbol. No
context is active when its block reaches the NCO, because the block follows the leaving context's last sample
down the delay line at least three stages behind. The value restored after such a drop therefore never acts.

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

Protocol models
---------------

The save and restore protocol is model-checked in Murphi at its smallest colliding size: two
lanes, one bank, two tags and one AHB master (``make model``, outside CI).

* The message model has lanes send requests, cancels and saves, and the engine answer with drops,
  grants, shadow loads and save acknowledgements. A message that a state does not expect is an
  error. It checks that a context is in at most one place, that the bank copy is current whenever
  no lane holds the context, that every lane copy carries the latest version (data and order),
  that an AHB access passes its ownership check only when no lane holds the context, and that
  every restore request is granted or dropped. It explored 5,251,896 states in 54 s.
* The cycle model steps the two bank ports and the lanes' swap pipeline one clock at a time:
  grant in cycle g, address at edge g+1, shadow at edge g+2, activation when the block's first
  sample reaches the NCO DELAY cycles after its read, the save when the last sample leaves the
  NCO, and saves before AHB on port 0. It checks the same properties, the DELAY deadline with
  every lane asking one bank in the same cycle, the same-address read and write hazard, and that
  an AHB access waits at most ``LANES`` cycles behind saves. It explored 2,353,437 states in 88 s.

Each property was seen to fail on a model with one rule removed.

The cuts leave out the following. Word 0 of an AHB write is not modelled, since it only fills the
staging register. Versions count modulo 3. In the cycle model a block lasts DELAY + 2 cycles
instead of 66, read every cycle, with any gap between blocks, so every real schedule is also a
model schedule. Hops are not held to the minimum dwell, and any tag may appear on any lane, which
includes cases outside the beam port rules. The AHB bridge latency is not modelled. Three lanes
with hops and AHB did not finish within five minutes; three lanes without hops and AHB passed.

The models settled these rules:

* A restore request is dropped when its tag is active in any lane, the requesting lane included.
  Without this, a lane whose beam changed at a hop while its context was still leaving could
  request that same tag on its new beam and load the stale bank copy, so the context existed
  twice. The lane implements the case as a wait that ends in a late restore, so the block is
  dropped and counted.
* A restore waits while its tag is in any save register, and is never granted in the cycle in
  which port 0 writes that tag. Each half alone sufficed at the modelled size, and both are kept.
* A cancel is accepted in every state and releases the tag only if the cancelling lane holds it.
  A lane ignores any drop, grant or shadow load for a restore it has cancelled.
* With DELAY = LANES + 2 a restore misses its deadline when both lanes ask one bank in the same
  cycle. LANES + 3 passes at two lanes, so the chosen LANES + 4 has one spare cycle in the model.
  The RTL registers the request one cycle after the read, which uses that cycle, so the RTL has
  no spare cycle at any lane count.

Each of these cases is a testbench case of the ``contexts`` and ``hops`` runs.
