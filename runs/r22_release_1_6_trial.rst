.. ============================================================================
.. r22_release_1_6_trial.rst: run r22, release run of the third ECO 2 layout
.. ============================================================================

r22: Release Run of the Third ECO 2 Layout
==========================================

Run r22 took commit ``67ed87d``, which held the ECO 2 layout of run r21
(try C2) with its setup goal on the pending list, through the release steps
in a fresh clone beside the lock, with ``build/`` linked to an empty folder
and ``HOME`` set to an empty folder. Both commands used cores 0 to 7 and 8
threads. The run showed that the layout and the views rebuild byte for byte
and that the release bar does not take a pending goal, so the setup goal was
attacked again (run r23).

1. Commands and Wall Times
==========================

The commands and their wall times are listed below.

=================================================  ==========  =====================================
Command                                            Wall time   Result
=================================================  ==========  =====================================
``make signoff``                                   50.1 min    ``drs`` PASS, ``drs_eco2`` OPEN
``signoff run signoff/drs_eco2.toml --release``    19.9 min    FAIL, goals
=================================================  ==========  =====================================

``make signoff`` built release 1.5 from the RTL, signed it off (SIGNOFF
PASS, 30 passed), ran its own checks, then built the ECO layout, signed off
``drs_eco2`` and ran the ECO's own checks, all of which passed. The last
lines of the two levels were::

    SIGNOFF PASS drs: 30 passed; not applicable: frozen, antenna, levels, faults
    OPEN  goals        12 of 13 items passed, 0 s
            fail setup_slack_ns: 0.009029 (at least 0.015) [open: +9.0 ps at SS ...]
    SIGNOFF OPEN drs_eco2 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults

The release run passed every check at the release bars and failed the goal
that the pending list held, since a release takes no open item::

    FAIL  goals        12 of 13 items passed, 0 s
            fail setup_slack_ns: 0.009029 (at least 0.015) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL drs_eco2 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

2. Views
========

Every file below equals the file of the main build of run r21 (SHA-256
compared). The release 1.5 layout (DEF ``3da23948...``), GDS
(``4100d19c...``) and netlist (``cda7cd07...``) are those of runs r19 to
r21.

====================  ===========  ================================================================
File (release 1.6)    Bytes        SHA-256
====================  ===========  ================================================================
``drs.def``           96,156,369   dd4c18ef3c65d9fe63fd1c8f432456e91929f540b60b5e35a0204ca5ce4fe721
``drs.gds``           105,863,494  7f59977191283e552cab213733a0fcf8506248044015bba0b3cf1aca27126fa3
``drs.v``             7,428,716    70b018f8c69a2ffd2935ce8dd1df8b871db3712f9dff575d829f63106d8f3b5a
``drs.spef``          103,456,189  efec3f6d89a0e60769bb5b2a8e9dd42bb11c3d1d14298ec273c53af5dc61ed8f
``drs.lef``           232,491      94063f891f8089c9be4f8c0ef1c2d6fb163befaeb7a90c651ed32157f5352177
``pins.csv``          60,520       003db6f37b7a0d6d6ba0f7879090c13eaf8ae5f16c53522b4dc75d3d21a5c1a9
====================  ===========  ================================================================

3. Outcome
==========

The layout of run r21 stays the third of the attempts on the setup goal.
Its figures are those of the r21 record. Run r23 records the fourth layout,
which meets the goal.
