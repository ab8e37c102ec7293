First clock tree of the lane
============================

The first runs of the tree stage stopped three times before a database was
written. Each stop is given with the tool's own lines.

Dummy loads
-----------

The tree builder stopped while it balanced the levels::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.
    Error: cts.tcl, 29 CTS-0118

The master is in the database, so the lookup fails inside the tree builder,
and we did not trace it further. The session has two corners loaded, which is
the one thing that differs from a stock run. We build the tree with
``-dont_use_dummy_load``, and the builder balances the gated and the free
branches with delay buffers instead (6 on this lane).

Scan enable timed in the functional mode
----------------------------------------

Repair after the tree must see the shift paths (each flop's ``QN`` to the next
flop's ``SI``) for their hold, so the stage lifts the case analysis on
``scan_en``. With the enable free, its own paths were timed against the 60%
port budget, through a buffer tree to 5,904 enable pins::

    [INFO RSZ-0094] Found 5666 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 5666 out of 5666 (100.00%) violating endpoints...

The enable is constant in both of sign-off's modes, so those paths are never
timed at sign-off. The flow now sets a false path from ``scan_en`` wherever it
lifts the case analysis. The committed SDC is unchanged. After the fix, 10
endpoints were left to repair.

Check of the constraints
------------------------

With the false path in place, ``check_setup`` stopped the stage::

    Warning: There are 5904 unconstrained endpoints.
    Error: cts.tcl, 66 check_constraints: check_setup found issues

The stage writes its database first and then checks the functional mode, with
the case analysis on ``scan_en`` set again. That check is clean.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup endpoints to repair
     - Hold endpoints
     - Hold buffers
     - Setup after repair and legalization
   * - enable free, no false path
     - 5666
     - not reached
     - not reached
     - not reached
   * - enable free, false path, one repair round
     - 10
     - 1647
     - 3654
     - -21.5 ps
   * - the same, two repair rounds
     - 11
     - 1491
     - 3584
     - +0.4 ps
