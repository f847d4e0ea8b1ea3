First placements
================

The floorplan sizes the core from the counted area (cells at the size of their scan twins, taps and macros) for
48% utilization at about 1.5:1, and is never narrower than a macro row with one column of rows east of it. Every
run was checked by ``make check-floorplan`` and passed.

Four lanes
----------

With the first RTL (LANES = 4) the core was 2,877 x 1,920 um in a die of 2,957 x 2,002 um, with the macros flush
with the core edge and a 40 um margin between core and die for the port 0 wires. Utilization at the floorplan was
47.9%, and 46,790 taps were placed. After global placement, stitching, repair and detailed placement the setup
slack was +0.58 ns with no negative endpoint. The whole layout flow took 19 s on four threads.

At the default density of 0.60 the placer packed all logic into the western half of the middle band and left
the eastern half, next to the lane buffers and the symbol pins, empty. A density of 0.35 spread the cells over
the band at about 30% local density for a slack of +0.45 ns, and stayed.

Three lanes
-----------

LANES = 3 gives seven macros: the south row holds one bank and two lane buffers, the north row one bank and one
lane buffer. The core came to 2,719 x 1,727 um (1.57:1), its width set by the south macro row. Setup slack was
+0.31 ns, but the placed design broke 131 electrical limits, 128 of them on the port 0 read data of the bank
macros::

    [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 80 driver(s), such as
    u_context_engine.g_bank\[0\].u_bank.u_high.u_macro/dout0[0].
    u_context_engine.g_bank[1].u_bank.u_low.u_macro/dout0[17]    0.03    0.15   -0.13 (VIOLATED)

The macros' views allow 0.028 pF on an output. Port 0 faces the die edge, and with the macros flush with the core
edge most of its pins were over 140 um of wire from the nearest row, so no buffer could stand near them. The 40 um channel
was moved inside the core: the macros now stand 40.8 um from the south and north core edges, the channel rows
(30 um under the 10 um halo, so they keep their taps) carry a soft blockage that admits only buffers, and the die
margin shrank to 10 um.

=====================  ==================  ==================
Figure                 Macros flush        Edge channels
=====================  ==================  ==================
die                    2,799 x 1,809 um    2,739 x 1,749 um
utilization            47.9%               47.9%
setup slack            +0.31 ns            +0.08 ns
negative endpoints     0                   0
electrical violations  131                 0
=====================  ==================  ==================

The worst path in both runs is a lane's NCO phase register through about 40 cells of the sine table's logic, and
the change of slack lies within what placement alone moves.

The density map of the placed design (``scripts/density_map.tcl``, after the synthesis effort was raised) has one
character for each 100 um bin, north at the top: a digit gives tenths of the bin's free area taken by cells, M a
bin under macros. The south gap, in the middle of the bottom macro row, holds the AHB-Lite slave and bridge and
the south pins' buffers at 14% of its area::

    0000000000000000000000000000
    0000000000000000000000000000
    MMMM00MMMM002MMMMMM000000000
    MMMM00MMMM001MMMMMM000000000
    MMMM00MMMM120MMMMMM013210000
    1220012222232222222232330000
    3332333333333333333322230000
    3323323233333333333221233000
    1333333233333332323333233000
    1233333323333332333233330000
    3332322333333233333333330010
    3333223232333333333333320333
    1223333323333322233313322333
    0012002110000121211101220123
    MMMM00MMMM000MMMMMM0MMMMMM00
    MMMM00MMMM220MMMMMM0MMMMMM00
    MMMM00MMMM320MMMMMM0MMMMMM00
    0000000000110000000000000000

Hold, clock tree and routing were not run.
