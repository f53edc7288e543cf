Top: run time of the timing audits
==================================

In the second whole run of the top (runs/top_signoff_second_full.rst) the
checks clocks, sdc, constrained and exceptions failed on the time-out of
their shared audit in ``func`` at SS. Its log ended in a thousand warnings
about the common period of ``tck`` and ``core_clk``, and its table of facts
showed where it stood when it was cut off:

.. code-block:: text

   7923 before-port    7923 before-hold
    288 after-port      286 after-hold

The audit traces the paths of every port bit alone, once with the path
exceptions held back and once with them applied. After an hour it had
finished the first pass over the 7,923 port bits and had done 288 bits of
the second.

Cost of one port
----------------

We timed the same tracing in a session of our own
(scripts/diag/port_trace_cost.tcl) on the routed top and sign-off's SS
parasitics, with the exceptions taken out of the constraints and then added
back one at a time, seven sessions side by side:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Time a port bit
   * - no exceptions
     - 0.37 to 0.59 s
   * - each of the six exceptions alone
     - 0.38 to 0.61 s

Every trace from a port costs a search over the whole timing graph, so the
time goes with the size of the top and not with the port's own cone. No
exception changes it by more than the spread between sessions. At 0.35 to 0.6 s a
bit, the two passes over 7,923 bits take 90 to 160 minutes, which no
setting of one or two hours covers.

Names of the port buses
-----------------------

The constraints named the ports by a direction filter over patterns
(``smp_*``, ``upd_*``, ``axi_*``). They now name each bus whole, which
constrains the same bits. The early run then traces the bits of an input
bus together, and ``signoff run --early`` on the placed top passed sdc,
constrained and exceptions in 12 minutes, with 4,927 input bits in 28
groups. The whole run still traces every bit alone: a trial of the four
checks on the layout of commit 2031e78 did not group them, and wrote about
100 bits a minute.

Time-out
--------

``patience = 3`` now gives the audits three hours. The whole run of the top
should be started with few other jobs on the machine, because the rate
falls with the load.

.. list-table::
   :header-rows: 1

   * - Run
     - Audit
     - Result
   * - second whole run, commit 7a08ce7
     - 7,923 + 288 bits in 60 minutes
     - time-out
   * - early run, commit 2031e78
     - 12 minutes in all
     - sdc, constrained, exceptions pass
   * - trial of the four checks, commit 2031e78
     - about 100 bits a minute; stopped after 20 minutes
     - not judged
