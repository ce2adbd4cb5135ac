Release 1.1
===========

Release 1.1 is commit ``5e02e03``. It was cloned afresh beside the locked limits, with ``build/``
linked to an empty folder, and built and judged by one command at the pinned thread counts:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

That rebuilt both levels to GDS, ran the gate-level simulations and the project's checks, and then
ran ``signoff run --release`` for the bank and for the top, each into its own folder. It took 98
minutes. The clone stood beside the locked originals, so ``lock`` was checked at both
levels.

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cunene_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s

The check lines are in ``runs/release_1_1_sf_bank.txt`` and ``runs/release_1_1_cunene_sf.txt``.
The layouts are those of ``bank_eco_1`` and ``top_route_11``: the rebuilt top's final DEF has the
same digest as that of the working copy (``5cabf1d8d224``), from which the bus plan, pin table and
integration figures were taken. The bank's figures equal those of release 1.0.

.. list-table:: Top sign-off figures, release 1.0 and 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (``top_route_4``)
     - release 1.1 (``top_route_11``)
   * - setup / hold, every mode
     - +19.2 / +10.4 ps
     - +35.3 / +8.8 ps
   * - IR drop, VDD / VSS
     - 1.58% / 1.76%
     - 1.58% / 1.76%
   * - power
     - 468.5 mW
     - 469.6 mW
   * - cell area
     - 8,122.9 um2
     - 8,330.2 um2

Beside the release run, on the same layouts (the working copy of ``88dbcca`` and a second clone
of it, whose rebuilt final DEF is the same):

- ``make bus-plan``: PASS, every segment positive at both corners, seven departures from the plan
  listed in the bus plan document.
- ``make handoff`` and ``make check-handoff``: 18 of 18 sessions PASS.
- ``make model``: both models pass, on commit ``f5f93e5``.
- ``make check-tests``: on commit ``c5b912b`` its first three scripts passed and
  ``tests/pin_table/run.sh`` failed in its own ``off_edge`` case, which expected the moved pin to
  be ``ack_id[0]`` as in release 1.0. The case was corrected in ``88dbcca`` and the two remaining
  scripts, ``tests/pin_table/run.sh`` and ``tests/handoff/run.sh``, then passed every case.
  Earlier,
  ``tests/bus_plan/run.sh`` had failed on ``f5f93e5`` for the same kind of reason (a case that
  relied on the release 1.0 layout's departures), corrected in ``c5b912b``. The release commit
  ``5e02e03`` therefore still holds the faulty pin table case.

Not run: a further DRC draw of the top with a new seed. The release run's ``drc`` check covers the
command's own 414 windows on ``top_route_11``, and the seed-7 draw of ``runs/drc_seed_7.txt`` was on
release 1.0's layout.
