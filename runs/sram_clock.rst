SRAM clock arrival on route 10
==============================

The clock report of route 10 reads the ``dec_clk`` insertion from 271.1 to 405.6 ps at SS over
the register and SRAM clock pins, while sign-off reads 14.9 ps of skew among the registers. The
clock report now also gives each SRAM's clock-pin arrival against the mean late arrival at the
registers of its clock, and the worst SRAM paths on both sides. It was run by ``make
clock-report`` of commit dc015f3 with ``CLOCK_DEF`` and ``CLOCK_SPEF`` set to the reproduction
of route 10 (flow commit b6a3cc8, RTL 47602a8) and its extracted parasitics, at SS and FF. The
timing is OpenSTA's inside OpenROAD with the ``func`` constraints, whose derates are 0.95 and
1.05 on cells and wires and 0.90 and 1.10 on the SRAMs.

Cause
-----

Neither end of the range is register skew. The lower end, 271.1 ps, is the early arrival at a
request-FIFO register (``u_req_fifo.g_word[2].stored[1]``) under the 0.95 derate. The late
arrivals at the 13,801 ``dec_clk`` registers lie between 319.3 and 335.4 ps, with a mean of
326.6 ps. The upper end is the sign RAM.

The clock tree step takes the SRAM clock pins off the root before the tree is built. It then
hangs each on a copy of the nearest register leaf buffer, fed from that leaf's branch and placed
at the macro pin. Each copy's input arrives with the other buffers of its branch (282.5 to 294.4
ps at SS), and the copy then drives the 25 fF clock pin of the macro over 1.4 to 3.3 um of wire.
The copy keeps the master of the leaf it was taken from, which was sized for that leaf's
registers, so the offset follows the master. A BUFx12f takes 40 to 44 ps, a BUFx6f 53 to 57 ps,
and the BUFx2 that clocks the sign RAM takes 117.7 ps with a slew of 145.9 ps at the pin.

================ ======================= ======= ======= ====== ======= ======
SRAM             Instance                Copy    SS (ps) Offset FF (ps) Offset
================ ======================= ======= ======= ====== ======= ======
Read bins 0      ``u_bins0``             BUFx12f 335.5   +8.9   189.6   +6.6
Read bins 1      ``u_bins1``             BUFx6f  347.3   +20.7  189.8   +6.8
APP bank 0       ``u_core.u_app_bank0``  BUFx6f  351.4   +24.8  190.8   +7.8
APP bank 1       ``u_core.u_app_bank1``  BUFx6f  349.0   +22.4  191.6   +8.6
Check-node state ``u_core.u_cns_ram``    BUFx12f 332.1   +5.5   184.4   +1.5
Decided data     ``u_core.u_dec_ram``    BUFx6f  342.5   +15.9  190.2   +7.3
Layer buffer 0   ``u_core.u_layer_buf0`` BUFx12f 337.7   +11.1  187.0   +4.0
Layer buffer 1   ``u_core.u_layer_buf1`` BUFx6f  350.7   +24.1  193.6   +10.7
Edge signs       ``u_core.u_sign_ram``   BUFx2   405.6   +79.0  218.7   +35.7
Registers, mean                                  326.6          183.0
================ ======================= ======= ======= ====== ======= ======

Instances are named below ``u_decoder`` and end in ``.u_ram``. Offsets are from the mean late
register arrival of ``dec_clk``, which clocks every SRAM.

Effect on the SRAM paths
------------------------

A late SRAM clock gives setup time to the paths into the SRAM and takes it from the paths out of
it, and it narrows hold into the SRAM. None of the worst SRAM paths is near its limit because of
the offset. The sign RAM, with the largest offset, keeps 588.5 ps of setup slack out of its read
data at SS and 25.0 ps of hold slack into its inputs at FF. The worst hold into any SRAM is into
read bins 1, whose offset at FF is only 6.8 ps.

.. code-block:: text

   clock dec_clk at SS: insertion 271.1 to 405.6 ps, skew 134.4 ps, SRAM clock pins included
   SRAM setup from SRAMs at SS: worst slack 272.7 ps, u_decoder.u_bins1.u_ram/rd_out[93] -> u_decoder.u_finish.u_reader.plane0[93]$_DFFE_PP_/D
   SRAM setup into SRAMs at SS: worst slack 155.6 ps, u_decoder.u_core.u_sequencer.cns_word[1]$_DFF_P_/QN -> u_decoder.u_core.u_cns_ram.u_ram/wd_in[20]
   SRAM hold into SRAMs at SS: worst slack 70.4 ps, u_decoder.u_parser.even_column[50]$_DFFE_PP_/QN -> u_decoder.u_bins1.u_ram/wd_in[50]
   SRAM clock u_decoder.u_core.u_sign_ram.u_ram at SS: 405.6 ps, +79.0 ps from the mean register arrival of dec_clk
   clock report at SS: 0 failed
   clock dec_clk at FF: insertion 150.2 to 218.7 ps, skew 68.5 ps, SRAM clock pins included
   SRAM setup from SRAMs at FF: worst slack 516.8 ps, u_decoder.u_bins1.u_ram/rd_out[93] -> u_decoder.u_finish.u_reader.plane1[93]$_DFFE_PP_/D
   SRAM setup into SRAMs at FF: worst slack 551.7 ps, u_decoder.u_core.u_sequencer.cns_word[1]$_DFF_P_/QN -> u_decoder.u_core.u_cns_ram.u_ram/wd_in[20]
   SRAM hold into SRAMs at FF: worst slack 13.5 ps, u_decoder.u_parser.even_column[50]$_DFFE_PP_/QN -> u_decoder.u_bins1.u_ram/wd_in[50]
   SRAM clock u_decoder.u_core.u_sign_ram.u_ram at FF: 218.7 ps, +35.7 ps from the mean register arrival of dec_clk
   clock report at FF: 0 failed

The buffer masters, the copies' input arrivals and wire lengths above were read once from the
same database by a query outside the clock report. The tree was not changed. Sizing every copy
for the macro pin instead of keeping the leaf's master would bring the sign RAM in line with the
others, and belongs to the clock tree step.

Not checked
-----------

The SRAM views exist at one corner only, so the SRAMs' own delays at FF are the same views under
the wider derate. Mode ``shift`` was not reported. The worst hold into an SRAM at FF (13.5 ps) is
close to the 13.9 ps that sign-off reads as the block's worst hold, but sign-off's derating is
its own and whether both are the same path was not checked. The clock report's test on a cut
SRAM clock pin and write enable ran on a copy of the current placed design, not on route 10.
