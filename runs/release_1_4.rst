Release 1.4
===========

Release 1.4 is commit ``7c7e4a6``. It was cloned afresh beside the locked limits and bench, with
``build/`` linked to an empty folder, and built and judged by one command at the pinned thread
counts:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

That rebuilt both levels to GDS, the top's ECO steps included, ran the gate-level simulations,
the project's checks and the slack gate (now on the top's timing after the ECO), and then ran
``signoff run --release`` for the bank and for the top, each into its own folder. It took
93 minutes. The clone stood beside the locked originals, so ``lock`` was checked at both
levels, the locked testbench included.

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cunene_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s     (bank)
   PASS  record       18 of 18 items passed, 0 s     (top)
   PASS  goals        3 of 3 items passed, 0 s       (bank: 30.635 mW, at most 36)
   PASS  goals        5 of 5 items passed, 0 s       (top: 191,960 um2, at most 192,000; 279.98 mW, at most 330)

The check lines are in ``runs/release_1_4_sf_bank.txt`` and ``runs/release_1_4_cunene_sf.txt``.
The layouts are those of ``bank_eco_2`` and ``top_eco_3``: the rebuilt final DEFs have the same
digests as the working copy's (top ``21fdd405bb5f``, bank ``fac46e431e04``), from which the stage,
check and bus figures were taken.

.. list-table:: Sign-off figures, release 1.3 and 1.4
   :header-rows: 1

   * - figure
     - release 1.3 (``bank_eco_2``, ``top_eco_1``)
     - release 1.4 (``bank_eco_2``, ``top_eco_3``)
   * - bank setup / hold
     - +16.0 / +9.9 ps
     - +16.0 / +9.9 ps
   * - bank power (goal at most 36 mW)
     - 30.63 mW
     - 30.63 mW
   * - top die area (goal at most 192,000 um2)
     - 191,960 um2
     - 191,960 um2
   * - top setup / hold, every mode
     - +18.1 / +5.7 ps
     - +34.4 / +9.1 ps
   * - top IR drop, VDD / VSS
     - 0.91% / 1.02%
     - 0.91% / 1.02%
   * - top power (goal at most 330 mW)
     - 279.9 mW
     - 279.98 mW
   * - top cell area / wire length
     - 8,392.8 um2 / 645,743 um
     - 8,469.7 um2 / 652,091 um

In the same clone, once its layouts and checks were built and while its sign-off ran:

- ``make bus-plan``: PASS in 71 s, every segment positive at both corners (tightest the
  acknowledge pins, +29.5 ps setup), no departure from the plan, every bus at 100% of its
  long-run length on its run and entry layers, longest stage 97.9 um.
- ``make handoff`` and ``make check-handoff``: 18 of 18 sessions PASS (1,827 s). The top's
  abstract is ``SIZE 464.076 BY 413.64``.
- ``make model``: both models pass (591 s).
- ``make check-tests``: PASS in full on its second run (2,688 s at two threads, every script
  and every case passed: 88 PASS lines, no FAIL). The first run stopped in ``tests/handoff`` with
  ``FAIL the views in build/handoff changed during the test``, because ``make handoff`` was
  running in the same clone at the same time and rewrote those views; the seven scripts before
  it had passed. The second run was started alone once ``make handoff`` had ended. Release 1.3's
  tall-die case of ``tests/checks``, which stopped its clone's run, passed here.
- A DRC draw of the top with a seed not used before (7, 11 and 13 were),
  ``signoff run signoff/cunene_sf.toml -j 12 --only drc --seed 17 --out build/drc_seed_17``, run
  once the sign-off had ended. It ended in 2,788 s with a verdict on its 395 windows (of the
  die's 1,974), the markers in the 14 rules that stock blocks break too not judged, as the check
  does:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 2783 s

Release 1.3 stays buildable from its tag: its top, rebuilt from ``v1.3`` in a clone at the same
path as its release clone and on that clone's bank build (the bank was not rebuilt in that run),
gave its released final DEF again (``a471de6a2cb7``).
