Release 1.5
===========

Release 1.5 is commit ``15e73e4`` (tag ``v1.5``). Its design and flow are those of commit
``b3eb5d7``; the commits between them add records, documents, the bus plan's segment for the head's
snoop state, a hand-made mutant in the bank's unit bench, the foot report test's row count and the
renewed ``runs/signoff.csv``, and change no input of any stage.

A fresh clone of ``b3eb5d7`` beside the locked limits and bench, with ``build/`` linked to an
empty folder, ran the release command at the pinned thread counts:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It rebuilt both levels to GDS, the top's five ECO steps included, ran the gate-level simulations,
the project's checks (flat timing passed) and the slack gate, and then the sign-off of each level,
in 61 minutes. The rebuilt final DEFs have the same digests as the working copy's (top
``ccf665ff915e``, bank ``fac46e431e04``).

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cunene_sf (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  record       13 of 18 items passed, 0 s
           fail cell_area_um2: 9074.1, recorded as 8469.7 (within 169)
           fail setup_slack_ns: 0.011276, recorded as 0.034371 (within 0.0167)
           fail synth_cells: 48809, recorded as 46698 (within 934)
           fail timed_endpoints: 66779, recorded as 64811 (within 1.3e+03)
           fail wire_length_um: 7.1765e+05, recorded as 6.5209e+05 (within 1.3e+04)

Every check of the top passed but ``record``, whose figures were still release 1.4's: the new
foot moved them, and no record run had been made before the release. The working copy, on the
same layouts, then ran ``signoff run signoff/cunene_sf.toml --record --only
design,size,placement,routing,slack,power,constrained,exceptions -j 4``, which stopped at its
one-hour time-out in the timing audits, before it wrote ``runs/signoff.csv``. A second record run
without ``exceptions``, at eight cores, ended in 41 minutes and renewed the six figures that had
moved. Its power figure, 37.7 mW, came without the workload's activity, since ``--only`` left the
bench out, so the power row keeps release 1.4's 279.977 mW, within 2% of the release run's
281.8 mW (commit ``15e73e4``). The top's sign-off then ran again in the same clone, checked out at
``15e73e4``, on the same build, in 41 minutes:

.. code-block:: text

   signoff run signoff/cunene_sf.toml -j 14 --release

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s        (191,960 um2, at most 192,000; 281.8 mW, at most 330)
   SIGNOFF PASS cunene_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's sign-off of the first run stands: its figures had not moved (``record`` 17 of 17).
Release 1.5 is therefore signed off in two steps in one clone, not by one ``make signoff`` from an
empty folder.

The check lines of the release run are in ``runs/release_1_5_sf_bank.txt`` and
``runs/release_1_5_cunene_sf.txt``.

.. list-table:: Sign-off figures, release 1.4 and 1.5
   :header-rows: 1

   * - figure
     - release 1.4 (``bank_eco_2``, ``top_eco_3``)
     - release 1.5 (``bank_eco_2``, ``top_eco_6``)
   * - bank setup / hold
     - +16.0 / +9.9 ps
     - +16.0 / +9.9 ps
   * - bank power (goal at most 36 mW)
     - 30.63 mW
     - 30.51 mW
   * - top die area (goal at most 192,000 um2)
     - 191,960 um2
     - 191,960 um2
   * - top setup / hold, every mode
     - +34.4 / +9.1 ps
     - +11.3 / +5.3 ps (``cp_index[1]`` into the foot's ``staged_completion``, slow; a scan input of
       ``hit_ahead``)
   * - top IR drop, VDD / VSS
     - 0.91% / 1.02%
     - 0.91% / 1.02%
   * - top power (goal at most 330 mW)
     - 279.98 mW
     - 281.8 mW
   * - top cell area / wire length
     - 8,469.7 um2 / 652,091 um
     - 9,074.1 um2 / 717,650 um
   * - bench, requests per 1,000 cycles
     - 995
     - 994

In the clone of ``b3eb5d7``, once its layouts were built and while its sign-off ran:

- ``make handoff`` and ``make check-handoff``: 18 of 18 sessions PASS. The top's SPEFs differ
  only where a pin splits a wire (10 and 201 of 3,871,576 lines at typical and fast).
- ``make equiv``: all four proofs pass (the top's final netlist in 17 s).
- ``make bus-plan``: FAIL, ``snoop has 246 planned repeaters on its segments and 248 in
  build/cunene_sf/repeaters.tsv``. The placement had planned two snoop repeaters on
  ``read_pending``'s fan-out into the snoop address registers, which the measurement did not
  trace. Commit ``52edf4d`` adds that segment; on the working copy's identical layouts
  ``make bus-plan`` then passed (248 of 248, one departure, a snoop stage of 102.6 um).
- ``make check-tests`` stopped in ``tests/bus_plan`` for the same reason, and ``make model``
  found no ``rumur`` on the new machine. After ``apt-get install rumur`` both models passed in the
  working copy (248 s and 181 s).
- ``make check-tests`` at ``918f038`` in the same clone: 87 cases passed, then
  ``tests/foot_report`` failed with ``FAIL placed: 24 path rows, expected 22``: the report has a
  class for ``req_ready`` now, and the test counted the old eleven classes. With the count set to
  24 it passed in the working copy, as did ``tests/drc_markers`` and ``tests/equiv_final`` (the
  final proof failed on both broken netlists, 117 s), which had not run after it.

No DRC draw with a further seed was run for this release; the top's ``drc`` check of the release
run passed on its own 395 windows.
