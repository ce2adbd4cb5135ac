Sign-off from a clean checkout
==============================

The whole sign-off of both levels had passed in the working copy (``bank_eco_1`` and
``top_route_4`` on commit ``5121098``). This run repeated it as a user of the repository would:
a fresh clone of commit ``65d5aec``, with ``build/`` linked to an empty folder, and one command,
``make signoff``, at the pinned thread counts (6 threads for the flows, ``-j 6`` for the bank's
sign-off and ``-j 12`` for the top's). It rebuilt both levels to GDS with the bank's ECO stage,
ran the gate-level simulations and the project's checks, and then the whole sign-off of the bank
and of the top. It took 121 minutes, beside a CI rehearsal and another draw of the top's DRC
windows on the same machine.

Both levels end in SIGNOFF PASS, and the ``record`` check found every main figure within its
tolerance of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cunene_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s

The check lines are in ``runs/signoff_sf_bank.txt`` and ``runs/signoff_cunene_sf.txt``. Lock was
not applicable, because the clone did not stand beside the locked originals that the command
compares with. The quick runs of the working copy on the same commit passed it.

The flows are deterministic at a fixed thread count, and the rebuilt layouts gave the same
stage reports as the working copy's. The project's checks on the way agreed too:

.. code-block:: text

   bank ECO stage report      setup +5.9 ps, hold +6.5 ps
   top routed stage report    setup +17.1 ps, hold +10.6 ps
   flat-timing: PASS (top final)
   vt-share: PASS (bank SLVT 0.00%, hold buffers 1.48%; top SLVT 10.56%, hold buffers 1.11%)
   utilization: PASS

.. list-table:: Sign-off figures, working copy against the clean checkout
   :header-rows: 1

   * - figure
     - working copy, commit ``5121098``
     - clean checkout, commit ``65d5aec``
   * - bank setup / hold
     - +25.5 / +10.5 ps
     - +25.5 / +10.5 ps
   * - bank IR drop, power
     - 0.39%, 52.82 mW
     - 0.39%, 52.82 mW
   * - top setup / hold
     - +19.2 / +10.4 ps
     - +19.2 / +10.4 ps
   * - top IR drop (VSS), power
     - 1.765%, 468.5 mW
     - 1.765%, 468.5 mW
   * - top die area (goal at most 201,110 um2)
     - 201,107.3 um2
     - 201,107.3 um2
   * - mutants, all and control (top)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - top DRC
     - no judged marker, 414 windows
     - no judged marker, the same 414 windows

Every figure in both reports was the same, apart from the simulators' run times. The commits between ``5121098`` and ``65d5aec`` changed the lock copies (the
outline goals), CI and the sign-off target, the ECO script (a fault on port pins that this bank
does not reach) and documents, and none of them moved a layout.
