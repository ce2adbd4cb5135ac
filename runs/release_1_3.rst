Release 1.3
===========

Release 1.3 is commit ``cb4baac``. It was cloned afresh beside the locked limits and bench, with
``build/`` linked to an empty folder, and built and judged by one command at the pinned thread
counts:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

That rebuilt both levels to GDS, the top's slew ECO included, ran the gate-level simulations and
the project's checks, and then ran ``signoff run --release`` for the bank and for the top, each
into its own folder. It took 97 minutes. The clone stood beside the locked originals,
so ``lock`` was checked at both levels, the locked testbench included.

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cunene_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s     (bank)
   PASS  record       18 of 18 items passed, 0 s     (top)
   PASS  goals        3 of 3 items passed, 0 s       (bank: 30.635 mW, at most 36)
   PASS  goals        5 of 5 items passed, 0 s       (top: 191,960 um2, at most 192,000; 279.89 mW, at most 330)

The check lines are in ``runs/release_1_3_sf_bank.txt`` and ``runs/release_1_3_cunene_sf.txt``.
The layouts are those of ``bank_eco_2`` and ``top_eco_1``: the rebuilt final DEFs have the same
digests as the working copy's (top ``a471de6a2cb7``, bank ``fac46e431e04``), from which the stage,
check and bus figures were taken.

.. list-table:: Sign-off figures, release 1.2 and 1.3
   :header-rows: 1

   * - figure
     - release 1.2 (``bank_eco_2``, ``top_route_12``)
     - release 1.3 (``bank_eco_2``, ``top_eco_1``)
   * - bank setup / hold
     - +16.0 / +9.9 ps
     - +16.0 / +9.9 ps
   * - bank power (goal at most 36 mW)
     - 30.63 mW
     - 30.63 mW
   * - top die area (goal at most 192,000 um2 in release 1.3)
     - 201,107 um2
     - 191,960 um2
   * - top setup / hold, every mode
     - +14.5 / +2.1 ps
     - +18.1 / +5.7 ps
   * - top IR drop, VDD / VSS
     - 1.11% / 1.25%
     - 0.91% / 1.02%
   * - top power (goal at most 330 mW)
     - 279.5 mW
     - 279.9 mW
   * - top cell area
     - 8,364.4 um2
     - 8,392.8 um2

In the same clone, once its layouts and checks were built and while its sign-off ran:

- ``make bus-plan``: PASS, every segment positive at both corners (tightest the acknowledge pins,
  +0.8 ps setup), eight departures from the plan.
- ``make handoff`` and ``make check-handoff``: 18 of 18 sessions PASS (28 minutes).
- ``make model``: both models pass (586 s).
- ``make check-tests``: stopped in its first script, ``tests/checks``, whose tall-die case still
  edited release 1.2's die height into the DEF and so found nothing to change (``FAIL the die
  area was not changed``). That is a listed miss of this release. The other seven scripts, run
  one by one in the clone, passed every case: ``tests/bus_plan`` (114 s), ``tests/repeaters``,
  ``tests/pin_table``, ``tests/handoff`` (1,976 s, its read-back of the real views included),
  ``tests/power_groups``, ``tests/channel_cells`` and ``tests/foot_report``. Commit ``8f6818a``
  reads the die from the DEF instead, and its ``tests/checks`` passed every case in the same
  clone on the release's layouts (406 s).
- A DRC draw of the top with a seed not used before,
  ``signoff run signoff/cunene_sf.toml --only drc --seed 13``. Its first run, at ``-j 3`` beside the
  sign-off, was stopped after 92 of 395 windows so that it could finish in the session, and run
  again at ``-j 12`` into ``build/drc_seed_13_j12`` once the sign-off had ended. It ended in 1,986 s with a verdict:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 1983 s
             note: the deck ran on 395 of the die's 1974 windows; --seed draws others
             note: 366522 markers lie in 15 rules that stock blocks break too, and are not judged

Release 1.2 stays buildable from its tag: a worktree of ``v1.2`` (``79be4bc``), with the bank of
``bank_eco_2``, rebuilt the top from synthesis with ``make top-final`` in 8 minutes at 3 threads,
and its final DEF has release 1.2's digest, ``177c67a9c2d5``.
