.. ============================================================================
.. README.rst: ECO 1, zero interval
.. ============================================================================

ECO 1: Zero Interval
====================

From release 1.1 on, a valid sample whose send and ack elapsed times are
both 0 carries ``interval`` 1 (*drs Delivery-Rate Sampler: Interface*,
section 5). Release 1.0 emits 0 there, and the congestion-control engine
divides by it. The change is made on the routed layout of release 1.0, whose
abstract and pin order stay as they are.

The sources of release 1.0 are not edited. ``make`` copies them into
``build/eco1/design`` and applies the patches of this folder to the copy
(``scripts/eco_copy.py``), and ``build/eco1/base`` gets the bench patch alone,
on the RTL of release 1.0.

======================  ==========================================================
File                    Contents
======================  ==========================================================
``rtl.patch``           the zero test in ``drs_sample_arith.sv``: equality of the
                        S7 time operands, ANDed with ``s7_retire`` into the kept
                        net ``interval_zero``, ORed into interval bit 0
``bench.patch``         the reference model's rule, the directed case
                        ``zero_interval``, model unit tests, a case-folder plusarg
                        of the testbench and the new bench run
======================  ==========================================================

The layout change is ``flow/eco.tcl``, run by ``make eco1-layout`` on the
final database of release 1.0, and its sign-off configuration is
``signoff/drs_eco1.toml``. The make targets are listed below.

==========================  ======================================================
Target                      Result
==========================  ======================================================
``eco1-design``             the patched copy, with its cases regenerated
``eco1-bench-self-test``    ``zero_interval`` passes on the patched RTL and fails
                            on the RTL of release 1.0
``eco1-synth``              the patched RTL synthesised by the release's script
``eco1-cone``               the cone of ``interval_zero`` in that netlist
``eco1-layout``             the changed layout: database, DEF, netlist, SPEF
``eco1-gds``                its GDS
``eco1-handoff``            the views of release 1.1 in ``build/eco1/handoff``
``eco1-signoff``            sign-off of ``drs_eco1`` and the own checks
``eco1-timing-diff``        endpoint slack against release 1.0, with causes
==========================  ======================================================
