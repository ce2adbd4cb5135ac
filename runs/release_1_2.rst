Release 1.2
===========

Release 1.2 is commit ``79be4bc``. It was cloned afresh beside the locked limits and bench, with
``build/`` linked to an empty folder, and built and judged by one command at the pinned thread
counts:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

That rebuilt both levels to GDS, ran the gate-level simulations and the project's checks, and then
ran ``signoff run --release`` for the bank and for the top, each into its own folder. It took
104 minutes. The clone stood beside the locked originals, so ``lock`` was checked at both
levels, the locked testbench included.

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cunene_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s     (bank)
   PASS  record       18 of 18 items passed, 0 s     (top)
   PASS  goals        3 of 3 items passed, 0 s       (bank: 30.635 mW, at most 36)
   PASS  goals        5 of 5 items passed, 0 s       (top: 279.54 mW, at most 330)

The check lines are in ``runs/release_1_2_sf_bank.txt`` and ``runs/release_1_2_cunene_sf.txt``.
The layouts are those of ``bank_eco_2`` and ``top_route_12``: the rebuilt top's final DEF has the
same digest as that of the working copy (top ``177c67a9c2d5``, bank ``fac46e431e04``), from which the stage, check and bus figures
were taken.

.. list-table:: Sign-off figures, release 1.1 and 1.2
   :header-rows: 1

   * - figure
     - release 1.1 (``bank_eco_1``, ``top_route_11``)
     - release 1.2 (``bank_eco_2``, ``top_route_12``)
   * - bank setup / hold
     - +25.5 / +10.5 ps
     - +16.0 / +9.9 ps
   * - bank IR drop, VDD / VSS
     - 0.39% / 0.36%
     - 0.38% / 0.36%
   * - bank power (goal at most 36 mW)
     - 52.82 mW
     - 30.63 mW
   * - top setup / hold, every mode
     - +35.3 / +8.8 ps
     - +14.5 / +2.1 ps
   * - top IR drop, VDD / VSS
     - 1.58% / 1.76%
     - 1.11% / 1.25%
   * - top power (goal at most 330 mW)
     - 469.6 mW
     - 279.5 mW
   * - top cell area
     - 8,330.2 um2
     - 8,364.4 um2

In the same clone, after its layouts and checks were built and while its sign-off ran:

- ``make model``: both models pass (``sf_messages`` 352 s, ``sf_pipeline`` 221 s).
- ``make bus-plan``: PASS, every segment positive at both corners, seven departures from the plan
  (the tables in the bus plan document are the clone's, naming commit ``79be4bc``).
- ``make handoff`` and ``make check-handoff``: 18 of 18 sessions PASS.
- ``make check-tests``: ``tests/checks``, ``tests/bus_plan``, ``tests/repeaters`` and
  ``tests/pin_table`` passed every case, the real layouts included; ``tests/handoff`` passed its
  five must-fail cases and was stopped in its read-back of the real views, at the session's end;
  ``tests/power_groups`` and ``tests/channel_cells`` were not reached in the clone. All seven passed
  in the working copy on the same layouts (identical final DEFs). No case failed in the clone.
- A DRC draw of the top with a seed not used before,
  ``signoff run signoff/cunene_sf.toml --only drc --seed 11 --out build/drc_seed_11``: stopped at
  the session's end after 170 of its 414 windows, with no verdict; it is open.

Release 1.1 stays buildable from its tag: its bank was rebuilt from ``v1.1`` in a worktree of its
own, and ``signoff run --only power`` on it gave 52.82 mW as released. Its top was not rebuilt.
