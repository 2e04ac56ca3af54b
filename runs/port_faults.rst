Port faults and the four databases
==================================

Three faults at the block's ports were mended in the RTL (75cac25), and the four databases were
built again from synthesis on the mended RTL: the frozen route and the 1,200 MHz grade by their
flows, the kit-update ECO and the normalization ECO by their scripted stages on the new routes.
No ECO script or patch of the earlier layouts was left without use: every one runs on the new
routes.

Faults and mends
----------------

A table update could reach a slot's copy in part. The re-estimation wrote the new entries of a
level one per cycle (eight cycles at level 2), and a slot copies its page type's entries in the
single cycle in which its hard plane completes, so a copy taken between two writes held half an
update. The update now holds the level's new entries and writes them to the master table in one
cycle before the status beat (``nitre_table_update``, ``nitre_config``).

Two decoder resets before the reset flag had left the block gave two flags. The output stage
cleared the owed flag when the flag entered its skid buffer, and the next reset owed another
although the first had not moved on ``m_axis``. A bit now stands from the flag's entry into the
output stage until it moves on the port, and a reset in that time owes no flag
(``nitre_fabric_output``).

A soft plane could go to the other codeword of its tag. The parser matched a waiting slot on tag
and plane number, so with two codewords of one tag on different page types the first answer went
to the lower-numbered slot. The match now includes the page type (``nitre_packet_parser``); the
interface and the sender rules say so.

The bench gained one run for each fault (25d9cef). Each fails on the RTL of 94ea7c9 and passes on
the mended RTL, at 1.0 ns and at 0.833 ns, and in the normalization ECO's patched bench:

=============== ================================================== ===================================
Run             Input                                              On the RTL of 94ea7c9
=============== ================================================== ===================================
``table_copy``  Y's last hard-plane beat 0 to 14 cycles after X's  45 of 128 data beats differ:
                128th data beat, four sweeps at shifted phase      entry 16p updated, 16p+1 not
``reset_flags`` two decoder resets 8, 16 or 32 cycles apart,       two reset flags at each spacing
                output held                                        with the flag on the port
``soft_pages``  codewords of tag 0x321 on pages 1 and 2, soft      both decoded from the other's
                planes answered in request order                   read, not converged
=============== ================================================== ===================================

``table_copy`` depends on timing: the old fault shows in one decoder cycle, so a sweep in fabric
cycles can step over it. It caught the fault in 3 of 4 sweeps at 1.0 ns and in 1 of 4 at
0.833 ns.

Layout
------

The frozen route, the kit-update ECO and the grade closed from synthesis with the flow as it
stood. Three of the project's own steps and checks then failed on the new layouts:

- The normalization ECO's plan stopped: two routed nets that looked equal to the decoder reset on
  the random values were refuted by the boundary proof, and the plan dropped the patched nets and
  copied back to the reset synchronizer. A refuted routed net now leaves the candidates, and the
  plan is proved in its second round (b979110).
- The grade's clock report failed read bins 0, whose clock pin arrived 2.7 ps before the earliest
  register at SS. The estimates before routing missed the SRAM clock pins by up to 10 ps, against
  a range of register arrivals of about 21 ps: sized again on the global route, the check-node
  state RAM came 14.1 ps early instead. The detailed-route step now extracts, gives an SRAM
  outside the range the buffer size nearest the mean and routes its two nets again before the
  routed repair (dd69ee6). On the final grade it changed the check-node state RAM's buffer from
  BUFx4f to BUFx3 (-0.4 ps from the mean); clock report at SS and FF: 0 failed.
- ``make hold-error-1200`` failed: the SRAM inputs' global-route hold estimate erred more than
  the repair's 10 ps margin.

================= ============== ================ ================= ======================
Global-route hold SRAM inputs    Other endpoints  Grade utilization Normalization ECO
margin            99th pct, FF   99th pct, FF                       utilization
================= ============== ================ ================= ======================
10 ps (first)     +16.5 ps       +11.1 ps         52.1%             not built
17 ps             +18.2 ps       +10.3 ps         52.1%             not built
20 ps             +16.7 ps       +10.6 ps         52.1%             52.53% (over 52.5%)
10 ps (final)     +16.1 ps       +10.6 ps         52.0%             52.45%
================= ============== ================ ================= ======================

At 20 ps the check passed, but the further hold buffers took the normalization ECO past its
utilization bound, so the margin went back to 10 ps (fbec1be) and the check stays failed
(``grade-hold-error``); those endpoints rest on the repair on extracted wires.

Sign-off
--------

Each configuration was signed off alone with ``--record`` on the databases built from the mended
RTL: the frozen one in the development checkout at fbec1be with the bench of 25d9cef, the ECO in
a clone of 4cab2a3 with the same bench, the grade and the normalization ECO in that clone at
2b1b884, whose bench adds the level-update segment of ``soft_pages``. The grade's and the
normalization ECO's flows ran again there because their design descriptions had changed, and
gave the same DEF and netlist (SHA-256).

.. code-block:: text

   signoff run signoff/nitre_ldpc.toml --record          SIGNOFF PASS nitre_ldpc: 29 passed           last check at 1,890 s
   signoff run signoff/nitre_ldpc-eco.toml --record      SIGNOFF PASS nitre_ldpc-eco: 30 passed       last check at 1,620 s
   signoff run signoff/nitre_ldpc_1200.toml --record     SIGNOFF PASS nitre_ldpc_1200: 29 passed      last check at 1,737 s
   signoff run signoff/nitre_ldpc_1200-eco.toml --record SIGNOFF PASS nitre_ldpc_1200-eco: 30 passed  last check at 1,608 s

================================ ============== ============== ============== ==============
Sign-off figure                  Frozen         ECO            Grade          Norm. ECO
================================ ============== ============== ============== ==============
Setup at SS, release 1.2         +105.0 ps      +60.0 ps       +39.7 ps       +33.6 ps
Setup at SS, now                 +79.7 ps       +33.4 ps       +39.0 ps       +29.9 ps
Hold at FF, release 1.2          +14.5 ps       +7.4 ps        +8.2 ps        +8.3 ps
Hold at FF, now                  +11.0 ps       +6.7 ps        +7.1 ps        +6.5 ps
Shift setup at SS, now           +363.6 ps      +329.4 ps      +321.6 ps      +312.6 ps
Drop VDD / VSS, now              1.74 / 1.70%   1.93 / 1.65%   2.01 / 1.52%   2.03 / 1.52%
Power at TT, now                 91.3 mW        92.9 mW        110.2 mW       111.4 mW
Cell area, now (um2)             10,983         11,315         11,092         11,311
Mutants all / control, now       29/30, 17/20   29/30, 17/20   29/30, 18/20   29/30, 17/20
================================ ============== ============== ============== ==============

The worst setup paths are the finish pass's popcount (frozen, grade), the sequencer's free-entry
search (ECO) +29.9 ps_PATH. The worst holds are into APP bank 0 (frozen) and the sign RAM's
chip enable (ECO), both SRAM paths on typical-only views, the output FIFO's storage behind its
read-pointer synchronizer (grade), and ``scan_in[0]`` to its first SI (normalization ECO). The frozen and ECO runs left alive a control mutant that
inverts the level constant in the update compare of one table entry; the level-update segment
of ``soft_pages`` kills it (the grade's run, and CI's bench run of the 1.0 configuration). The
normalization ECO's sign-off bench keeps its twelve runs without ``soft_pages``, so the mutant
survives its run (17 of 20, bar 70%); ``make norm-port-bench`` runs that segment on the
patched RTL.

Own checks
----------

Own checks in the development checkout on the same databases (short excerpts):

.. code-block:: text

   frozen     utilization 51.6 %; floorplan check: 0 failed; SCAN SHIFT PASS; clock report SS, FF: 0 failed
              SLVT SHARE PASS 4.0%; VDD 68, VSS 60 feed points; equivalence: EQUIVALENT (exit 0); FOUR-STATE PASS
   ECO        ECO CHANGES PASS 9,076 of 82,949 (10.94%, limit 15%); ECO BANNED PASS; utilization 52.2 %
              SCAN SHIFT PASS; clock report SS, FF: 0 failed; SLVT SHARE PASS 4.3%
   grade      utilization 52.0 %; SLVT SHARE PASS 0.0%; SCAN SHIFT PASS; clock report SS, FF: 0 failed
              ECO BANNED PASS; equivalence: EQUIVALENT (exit 0); FOUR-STATE PASS
              hold buffers 467 scan stitch / 1,633 SRAM data / 0 ports / 992 functional (3,092)
              FAIL SRAM inputs: 99% of the global-route estimates lie up to +16.1 ps above extraction,
                over the 10.0 ps margin of the repair (other +10.6 ps, scan inputs +3.6 ps)
   norm. ECO  FAIL 8,003 other standard cells changed, 9.96% of 80,314, over the 8% limit
              (added 5,415: 4,186 patch, 1,229 repair; removed 2,518; moved 70; net +218.787 um2, limit 240)
              utilization 52.45 % (floorplan check: 0 failed); SCAN SHIFT PASS; clock report SS, FF: 0 failed
              SLVT SHARE PASS 2.9%; equivalence with the patched RTL: EQUIVALENT (exit 0); FOUR-STATE PASS
              LEF PINS EQUAL (178 pins, 289.44 x 194.4); port-fault runs on the patched RTL: 3 pass
              (and 3 fail on the patched RTL of 94ea7c9)

Not closed
----------

- ``make hold-error-1200`` fails as above.
- ``make norm-changes`` fails: 8,003 cells changed, 9.96% of the grade's 80,314 (budget 6,425).
- The four databases went through neither one ``make signoff`` nor ``make release`` in a fresh
  clone; the parts above ran one by one, and ``make rebuild-check`` has no earlier build of this
  RTL to compare with.
- The normalization ECO's sign-off bench keeps its twelve runs; the port-fault runs run in
  ``make norm-port-bench`` (``norm-port-runs``).

Layouts: ``runs/frozen_4cab2a3.png``, ``runs/eco_4cab2a3.png``, ``runs/grade_4cab2a3.png`` and
``runs/grade_eco_4cab2a3.png``, drawn from the databases signed off here.

.. image:: grade_eco_4cab2a3.png
   :width: 480
