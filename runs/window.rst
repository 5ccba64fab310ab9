Choice of WINDOW
================

The plan sets ``WINDOW`` from the first counts, to come nearest 50,000 placed
instances with the hold and tree buffers counted.

We synthesized the RTL at ``WINDOW`` = 8 and 12 with the project's synthesis script:

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - Synthesized cells
     - SLVT share
   * - 8
     - 41,437
     - 4.2%
   * - 12
     - 47,954
     - 3.4%

One entry therefore costs about 1,630 synthesized cells, not the 1,000 of the plan's
estimate. The first complete layout (route-1, ``WINDOW`` = 8) routed with 48,819
instances, macros included and taps left out, which is 1.18 placed cells for each
synthesized one. That put an entry at about 1,920 placed cells and gave
8 + round((50,000 - 48,819) / 1,920) = 9.

The first whole sign-off run then failed ``electrical`` on 251 ports with no buffer,
and the flow now buffers every port (901 cells). The next layout, route-3 at
``WINDOW`` = 9, routed with 51,889 instances. Removing one entry brings that to about
49,970, so ``WINDOW`` = 8 is nearest once the port buffers are counted, and the RTL
went back to 8. The bench passes at both values; the small tile still resolves in
two scans.
