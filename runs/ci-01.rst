ci-01: where CI spends its time, and its parts side by side
===========================================================

CI (``.ci/run``, which calls ``make ci``) ran its three parts one after the
other: the sign-off function groups, the flow of ``mcor`` through global
placement with its checks, and the same for the compact derivative. It took
33 minutes against the aim of 20. Each run below was made from a fresh clone
of the commit named, with an empty build folder and an empty ``HOME``
(``env HOME=$(mktemp -d) bash .ci/run``), with a time stamp on every line of
the output and the machine's load read every 30 seconds. Other jobs shared
the machine during every run, among them an OpenROAD route at six threads,
so the load is given with each.

Where the time went
-------------------

The baseline is 3b9e0db, which differs from a9d579c only in the README. Its
steps, from the time stamps of the command lines:

.. list-table::
   :header-rows: 1

   * - Step
     - 3b9e0db, one after the other (min:s)
     - e9724bc, side by side (min:s)
   * - function groups (design, bench, coverage, mutants)
     - 1:48 at all 15 cores
     - 5:30 at 3 cores
   * - mcor: synthesis
     - 0:47
     - 0:45
   * - mcor: outline, floorplan, pdn, scan, taps
     - 0:19
     - 0:22
   * - mcor: global placement
     - 1:37
     - 2:10
   * - mcor: check-flow func, shift
     - 0:21, 0:08
     - 0:22, 0:08
   * - mcor: floorplan report and check
     - 0:14
     - 0:11
   * - mcor: ``signoff run --early``
     - 2:05 at 15 cores
     - 2:00 at 3 cores
   * - mcor part
     - 5:31
     - 5:59
   * - compact: synthesis
     - 1:30
     - 1:29
   * - compact: outline, floorplan, pdn, scan, taps
     - 0:21
     - 0:21
   * - compact: global placement
     - 22:36
     - 21:12
   * - compact: check-flow, floorplan report and check, ``--early``
     - 1:31, one after the other
     - 0:54, side by side (``--early`` at 6 cores)
   * - compact part
     - 25:58
     - 23:56
   * - CI, from ``.ci/run`` to its end
     - **33:18**
     - **23:56**
   * - CPU time (user and system)
     - 59.7 min
     - 53.9 min
   * - 1-minute load during the run, mean and highest
     - 7.3, 11.2 (0.2 at the start)
     - 10.3, 17.4 (8.9 at the start)

The compact derivative's global placement took two thirds of CI alone. Its
two timing-driven passes (``place_timing_overflows {64 29}``) account for
nearly all of it, and the first pass for about 19 minutes. In the run at
e9724bc the first pass, at overflow 0.634, spent 3 minutes in the repair,
2.5 minutes before the buffer pass started, and 13 minutes in the buffer
pass. Of that, its last 8,000 of 40,093 pins took 10 minutes:

.. code-block:: text

   14:31:27     28000 |     +0.4% |    1001 |     3136 |     12093
   14:32:47     32000 |     +0.3% |    1390 |     3439 |      8093
   14:40:33     36000 |     -0.2% |    3823 |     3729 |      4093
   14:43:03     40000 |     -0.8% |    7114 |     5840 |        93

The same pass at overflow 0.283 took 15 seconds for 40,126 pins. OpenROAD
read about 1.2 cores in ``ps`` during the first pass, so more threads are not
expected to shorten it much (not tried). The stage sets the floor of CI at
about 24 minutes (synthesis, the first stages and the placement, then the
checks on the placed database), until the flow itself changes. The placement
is the same in every run here (``Placed Cell Area 507358.9291`` at iteration
423).

Parts side by side
------------------

``make ci`` now makes the SRAM views and the kit update's files first, because
both levels read them, and then runs three parts in one make of three jobs:

.. list-table::
   :header-rows: 1

   * - Part
     - Target
     - Cores
   * - function
     - ``ci-function``: ``signoff run signoff/mcor.toml --only lock,design,bench,coverage,mutants``
     - 3 (``CI_SIGNOFF_JOBS``)
   * - mcor
     - ``ci-flow``: floorplan check self-test, check-flow in both modes, floorplan check, ``--early``
     - ``THREADS`` (4) for OpenROAD, 3 for ``--early``
   * - compact
     - ``compact-ci-level``: check-flow in both modes, floorplan check, ``--early``
     - ``THREADS`` (4) for OpenROAD, 6 for ``--early``

The checks are those of a9d579c, with the same prerequisites. The compact
part is one make of ``LEVEL=mcor_compact`` instead of three, so that its
checks can share one placement without a race. Each part writes
``build/ci/PART.log`` with a time on every line, and its log is printed
whole when it ends. A job slot that a finished part gives back lets the
level that is still running make its checks side by side, which is how the
compact checks ran in 54 seconds. At most three jobs run at a time, each of
at most four cores (six for the derivative's early run, which comes last),
so CI stays at about ten cores and uses two to three on average. The output
of e9724bc:

.. code-block:: text

   ci: function passed after 5 min 30 s, build/ci/function.log:
   ci: mcor passed after 5 min 59 s, build/ci/mcor.log:
   ci: compact passed after 23 min 56 s, build/ci/compact.log:
   ci: every part passed

An earlier run at f2b4d34, with the derivative's early run at three cores,
took 25:38 at a mean load of 6.0 (highest 10.9): 22:25 of global placement,
then 1:24 for the early run, which was cut to 0:48 at six cores in e9724bc.

To check that CI fails when one part fails, the derivative's die area limit
in ``scripts/check_floorplan.py`` was lowered to 4,000,000 um2 in the clone
of f2b4d34 (not committed) and ``.ci/run`` run again on its build. The
compact part failed at once with ``FAIL die area: 2418.68 x 1860.48 um,
4499906 um2 against 4000000``, its log was printed, the other two parts ran
to their end and passed, and ``.ci/run`` exited with 2. At e9724bc the same
fault with ``make ci CI_PARTS=compact`` ends with ``ci: failed: compact``
and exit 2.

What is left
------------

CI is 24 minutes at a load of about 10, still over the 20-minute aim. The
rest lies in the compact derivative's first timing-driven pass of global
placement, which is a flow setting (compact-04, compact-07) and was not
changed here. A later first overflow or a single pass would have to be
carried through the derivative's route and sign-off again.

Notes on the new CI:

- The function groups take about 5.5 minutes at three cores instead of 2 at
  all cores, which is still well inside the compact part.
- When a part fails, CI still waits for the other parts to end, so a failed
  CI takes about as long as a passing one. Within a level, make stops at
  the first failed check, as before, so the checks after it are not run.
- No run was made alone on the machine. The highest core count of CI itself
  was not measured apart from the other jobs.
