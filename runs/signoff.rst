Sign-off runs
=============

Whole ``signoff run`` results, newest last. The figures of each run are in
``runs/signoff.csv``, which the run itself writes (``--record``).

S1: the partition after its first routing
-----------------------------------------

``signoff run signoff/broach_slice.toml --record -j 8`` at 764d169, on the
final database, GDS and netlists of R7 (the partition routed in two router
passes, no timing repair after routing). It ran every check in both modes
at the SS, TT and FF corners, with the power virus as the power workload.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - main figure
   * - lock, design, bench, coverage, size, crossings, equiv, rtl
     - pass
     - bench 15 of 15 items (41 s of runs); 100% line and branch coverage
   * - placement, grid, macros, parasitics, corners, power
     - pass
     - power on the virus within its limit (estimate: SRAM views)
   * - structure
     - fail
     - 71 unread inputs, the PC copy (bits 87:56) and slice field (95:93)
       of ``op0_data`` and ``op1_data``, which the partition does not use
   * - slack
     - fail
     - setup -293.2 ps at SS (``func``), hold -200.2 ps at SS and -146.6 ps
       at FF
   * - electrical
     - fail
     - 10,138 slew violators at SS, the unbuffered ``scan_en``
   * - routing
     - fail
     - 24 of 28 rule items, about 19,200 violations
   * - lvs
     - fail
     - 748 shorts, VDD to VSS among them
   * - drc
     - fail
     - eight rules in 145 of 725 windows
   * - ir
     - fail
     - VDD 0.614% against 0.3%; VSS within
   * - gatesim
     - fail
     - the ``bist`` run on both netlists (fault injection by path)
   * - mutants
     - fail
     - 21 of 30 (70%) on the partition's own draw
   * - antenna
     - not applicable
     - the kit has no antenna rules
