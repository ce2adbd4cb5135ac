Release 1.0
===========

Release 1.0 is commit ``01f39b2``. It was cloned afresh beside the locked limits, with ``build/``
linked to an empty folder, and built and judged by one command at the pinned thread counts:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

That rebuilt both levels to GDS (the bank's ECO stage included), ran the gate-level simulations
and the project's checks, and then ran ``signoff run --release`` for the bank and for the top, each
into its own folder (``build/signoff/sf_bank`` and ``build/signoff/cunene_sf``). The run therefore
serves both as the clean ``make signoff`` of the release commit and as its release runs. It took
88 minutes. Unlike the clean run on ``65d5aec`` (``runs/clean_signoff.rst``), the clone stood
beside the locked originals, so ``lock`` was checked and passed at both levels.

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cunene_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s

The check lines are in ``runs/release_sf_bank.txt`` and ``runs/release_cunene_sf.txt``. The
``record`` check found every main figure within its tolerance of ``runs/signoff.csv``, and every
figure of both reports equals that of the clean run on ``65d5aec``, apart from the simulators' run
times. The layouts are those of ``bank_eco_1`` and ``top_route_4``: the top's final DEF has the
same digest (``8a2a1f6e7469``) as the one that the pin table was first written from.

Beside the sign-off, the same clone ran:

- ``make bus-plan``: PASS, all segments positive at both corners; the table in
  ``doc/bus_plan_slack.rst`` is this run's, and equals the one from the working copy apart from
  the commit in its header.
- ``scripts/pin_table.py`` on the final DEF: the same table as ``doc/integration_pins.rst``.
- ``make handoff`` and ``make check-handoff``: every view of both levels built and read back in
  plain OpenROAD, 18 sessions (two levels, three corners, three modes), each PASS. The bank's
  Liberty files are byte-identical to those that the top was built against.

Not run at the release: ``make check-tests`` (the must-fail tests, which were run in the working
copy when each check was written or changed; of ``tests/checks/run.sh`` only the new congestion
case was run this time), the protocol models (``make model``), and a DRC draw beyond the command's 414 windows
and the second draw of ``runs/drc_seed_7.txt``.
