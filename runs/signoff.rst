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
   * - placement, grid, macros, parasitics, corners, power, exceptions,
       constrained
     - pass
     - 48.6 mW on the virus (estimate: SRAM views); 85,636 timed
       endpoints, four exceptions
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
   * - clocks
     - fail
     - port skew 114.1 ps at SS against 55.6 ps; clock slew 309 ps at TT
   * - sdc
     - fail
     - no port budget listed for ``scan_in`` and ``scan_out``
   * - frozen, rebuilt, levels, goals, faults, record
     - not applicable
     - nothing listed; the run wrote 15 figures to ``runs/signoff.csv``

The run took 2 hours 8 minutes (the exception audit of each mode at SS
took 85 minutes of it) and ended::

    SIGNOFF FAIL broach_slice (not signed off): 16 passed; failed: mutants, gatesim, structure, routing, ir, drc, lvs, slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its setup slack at SS (-293.2 ps) equals the flow's own report on the final
database. Each miss stands in ``signoff/pending`` with its figure and
cause. The DRC deck ran on 145 of the 725 windows that the tool draws, so
the rule counts are a sample.

The top has had no sign-off run: it has no routed database or GDS (runs G3
and D1 in Routing the top).
