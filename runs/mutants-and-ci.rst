Mutant runs and the first CI runs
=================================

Mutants
-------

Run ``mutants-1`` (commit 1dc406d) was the first mutant draw on a passing
bench:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 402 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors were two single transition-metric bits, a saturation compare
bit, the traceback's best-state flag at a pair end on a bank's last step, and
one clock gate's test enable, and in the control draw the round-robin
preference, an ingest valid flag without its reset and a descriptor write
condition. Run ``mutants-2`` (commit 70a6dcf) added the ``[[inserted]]``
entry that holds ``scan_en`` and ``test_mode`` at 0, so that the clock-gate
survivor could be set aside. The analysis did not set it aside, and the count
stayed at 25 of 30. Run ``function-pm9`` (commit 09da20f) added the
heavy-noise case ``noisy.txt`` to the R1 run, so that close decisions expose
single metric bits. The bench still passes, but the same five survivors
remain, so the miss is listed in ``tb/pending``. The control draw passes in
all three runs.

CI
--

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Cause and fix
   * - ``ci-1``
     - 09da20f
     - failed in ``test-units`` after 3 minutes
     - the engine rate check used the PM_WIDTH 10 build while the cases are
       generated at 9; it now takes the width from the case (commit
       3aa674b)
   * - ``ci-2``
     - 3aa674b
     - failed in ``check-floorplan`` after 31 minutes
     - on the database of global placement 55 cells still sat in macro halos,
       which legalization removes; the check now legalizes an in-memory copy
       when given ``CHECK_LEGALIZE=1``, and the spoiled database still fails
   * - ``ci-b67cca9``
     - b67cca9
     - passed in 27 minutes
     -

Bench compile time
------------------

CI took about 30 minutes against an aim of 20, and most of it went into
compiling the bench. Every build of the bench (the bench runs, coverage,
each mutant bench and the gate-level runs) compiles one C++ file of 6.9 MB,
which holds the bench's main process as a single 100,000-line function:
Verilator inlined every test task, and the tasks they call, into it.
Compiled alone with the sign-off's flags (``-O1``), that file took 7 min 17
s on rel-5's bench objects.

Verilator's ``no_inline_task`` comment does not serve: on a small example
it refused a task that waits on a module's clock (IMPURE), and every test
task reads and drives the bench's signals.
Commit a4996e2 starts each test in a fork branch of its own, which Verilator
emits as a separate function, and waits on a flag for it to end. A plain
``wait fork`` gave C++ that does not compile in Verilator 5.046. The bench
now compiles in 50 s at 4 jobs. Each of the 12 runs of the bench and the
extra run ``offset_capture`` prints exactly what it printed in rel-5 but
for the source line of ``$finish`` (and the sign-off's probe lines, which
the rel-5 copy of the extra run was built without).

Run ``fn-a4996e2`` is ``make check-function`` on a clean clone at a4996e2,
beside the flow of ``rel-6``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ci-ce1643c`` (ce1643c)
     - ``fn-a4996e2`` (a4996e2)
   * - bench and coverage
     - 1,020 s and 1,024 s
     - 175 s and 175 s
   * - mutants
     - 1,635 s
     - 326 s
   * - verdicts
     - 5 checks pass; mutants 29 of 30, and 19 of 20 in control (18 by
       the own bench alone)
     - the same, with the same two survivors
   * - whole command
     - 30.6 minutes (``make ci``)
     - 5 min 28 s (``make check-function`` alone)
