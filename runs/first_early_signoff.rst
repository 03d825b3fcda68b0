First early sign-off run
========================

We ran the early sign-off on the placed DEF of the first layout trial
(``first_layout_trial.rst``), with the primer still stood in by registers,
and again on the placements of the full RTL (``full_rtl_placement.rst``). The
project had no ``design.json`` yet, so every run used a private copy of
``signoff/muleta_dpd.toml`` that pointed at a draft of it under ``build/``.

::

  signoff run <draft of signoff/muleta_dpd.toml> --early build/place/muleta_dpd.def --out build/signoff/early

The last run, on state ``d9ee4bd7``, stands in ``build/signoff/early``.

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Trial with the stand-in primer
     - ``4fbdf300``
     - ``85692c4d``
     - ``0bc23505``
     - ``d9ee4bd7``
   * - lock
     - 2 of 2 passed
     - 2 of 2 passed
     - 2 of 2 passed
     - 2 of 2 passed
     - 2 of 2 passed
   * - placement (taps)
     - 2 of 2 passed, 112 s
     - 2 of 2 passed, 134 s
     - 2 of 2 passed, 134 s
     - 2 of 2 passed, 152 s
     - 2 of 2 passed, 156 s
   * - exceptions
     - 3 of 3 passed
     - 3 of 3 passed
     - 3 of 3 passed
     - 3 of 3 passed
     - 3 of 3 passed
   * - constrained
     - 19 of 19 passed
     - 19 of 19 passed
     - 19 of 19 passed
     - 19 of 19 passed
     - 19 of 19 passed
   * - sdc
     - 21 of 21 passed
     - 21 of 21 passed
     - 21 of 21 passed
     - 21 of 21 passed
     - 21 of 21 passed
   * - placed cells within the tap distance
     - 418,617 of 418,617
     - 527,458 of 527,458
     - 554,444 of 554,444
     - 566,718 of 566,718
     - 566,808 of 566,808
   * - timed endpoints
     - 254,530
     - 348,380
     - 363,060
     - 393,770
     - 388,170
   * - whole run
     - 23 minutes
     - 30 minutes
     - 29 minutes
     - 30 minutes
     - 31 minutes

Every verdict was ``SIGNOFF PARTIAL``, the best an early run gives, with one
exception (the case analysis on ``scan_en`` in the functional mode).

Notes
-----

- The run reads both modes at three corners and spends most of its time in
  the constraint audit, which runs on one core per mode.
- Slack, clock latencies, reference pins and what a port delay counts from are
  judged only by a whole run after routing, so the port budgets that rely on
  ``at_mean_arrival`` are not proven here.
