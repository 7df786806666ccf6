.. ===========================================================================
.. runs.rst  table of implementation runs
.. ===========================================================================

==============
Runs of lkc
==============

1. Table
========

No synthesis or implementation run has been made on the design yet, so the
table below has no rows.

.. table:: Runs

   ===== ======== ============= ======== ======== ========= ========== ========= =========
   Run   Commit   Stage reached WNS (ns) TNS (ns) Hold (ns) Overflow   DRC count Area (um2)
   ===== ======== ============= ======== ======== ========= ========== ========= =========
   ===== ======== ============= ======== ======== ========= ========== ========= =========
