Integration notes
=================

Nitre-LDPC is placed four times on every flash channel of the controller.
Each copy is a flat ASAP7 block with its own nine SRAMs, its supply pins on
the M8 and M9 straps and its signal pins on M1 to M7.

Clocks and resets
-----------------

``dec_clk`` runs at 1.0 GHz, half the 2000 MT/s flash bus rate, and
``fab_clk`` at 800 MHz, asynchronous to it. Both enter on the south edge.
The block holds its own crossings, so the chip's constraints need no
exception between the two clocks at the block's pins.

``fab_rst_n`` must be the reset of the fabric peers on both streams, since
it resets the block's side of both handshakes. ``dec_rst_n`` may be
asserted alone at any time, for example by a channel's error recovery. Each
reset must stay low for at least 16 cycles of both clocks (20 ns at the
functional clocks). After either reset the sender must send a
configuration packet with the restart mark before anything else, and after
``dec_rst_n`` it must also send again every codeword that was in the
block.

Sender rules
------------

The sender keeps at most two codewords in the block. It sends a codeword's
hard plane only while fewer than two of its codewords wait for their
status beat, and a soft plane only when the block asks for it on ``sr_``. Packets that break
these rules are dropped and reported with a status-only packet, so the
input never stalls on them. :doc:`interface` gives the formats.

Pins and floorplan
------------------

The input stream is on the west edge, beside the channel datapath. The
output stream and the soft-read request are on the east edge, below the 25
x 25 um process-monitor keep-out at the north-east corner. Clocks, scan and
reset are on the south edge. The keep-out holds no cell and no M1 to M7
shape, and the block's M8 and M9 straps pass over it.

Port timing
-----------

In mode ``func`` the input stream has a 500 ps budget, the output stream
625 ps and the soft-read request 560 ps, each counted from the mean clock
arrival at the block's port registers, in both directions of each
interface.

Test
----

Scan is full in both domains, with nine chains: ``scan_in[7:0]`` to
``scan_out[7:0]`` on ``dec_clk`` and ``scan_in[8]`` to ``scan_out[8]`` on
``fab_clk``. In mode ``shift`` both clocks run at 100 MHz with ``scan_en``
high. The chains are stitched after placement, so the RTL's
``scan_out`` is tied low.

Power
-----

For IR analysis the SRAMs draw 38 mW at 1.0 GHz (6 mW for each 256x256, 4
mW for each 256x128, 3 mW for each other macro). The static drop inside
the block must stay within 3% of the supply on each rail, a share that the
chip's own grid must leave free.
