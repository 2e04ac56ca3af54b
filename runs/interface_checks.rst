Interface statements checked in simulation
==========================================

The statements of the interface chapter on 16-lane cycle counts, the latency of a status beat and
of a request, and input stalls (7c9a5ef) were measured on the RTL of 75cac25 (unchanged since)
before they were written. The monitors and the stall bench ran in a scratch
area and are not part of the project; the bench runs are the project's.

===================================== ======================================== ================
Statement                             Run                                      Result
===================================== ======================================== ================
16 lanes: 136l + 4k + 144 at          RTL copy with LANES 16, monitor of every 53,397 of 53,397
write-back k of layer l; layer        write-back's iteration count;            equal; 1,576
loop 11; init as at 32 lanes          convergence and escalate runs            loops, all 11;
                                                                               init 144 / 216
same monitor at 32 lanes              (68l + 2k + 76, loop 9)                  72,474 equal,
                                                                               2,138 loops 9
status beat within 300 dec_clk        all twelve bench runs at 1.0 and         at most 203.6 /
cycles of the last attempt            0.833 ns, m_axis_tready never low in     235.7 cycles
                                      between
request within 20 dec_clk cycles      same runs, no earlier request waiting    at most 8.2 /
of a failed attempt                                                            9.5 cycles
s_axis_tready low only while at       same runs; stall bench: output held in   never low in the
least five reports wait               spells, 400 one-beat unknown packets,    bench; in the
                                      both periods, three output patterns      stall bench low
                                                                               only with 21 or
                                                                               more unreported
===================================== ======================================== ================

The statements on the output stage, the order of reports and a decoder reset within 8 fab_clk
cycles of fab_rst_n rest on reading the fabric interface, output stage, skid buffer and top-level
RTL, not on a run. No layout or sign-off run was made for them.
