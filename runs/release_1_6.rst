Release 1.6
===========

Release 1.6 is commit ``0597c06`` (tag ``v1.6``). It changes the top's ECO: the length step takes
the planned buses' stage list, which holds every net that ``make bus-plan`` traces on them, both
measure a stage between the same pin places, and the ECO lists the stages again after its last
step (``runs/top_bus_stages.rst``). The RTL, the bank and the routed top that the ECO starts from
are release 1.5's. ``runs/signoff.csv`` holds the top's figures of the new layout from a full
record run in the working copy before the release (commit ``0597c06``), power with the workload's
activity. ``make signoff`` now runs ``make bus-plan`` as well.

A fresh clone of ``0597c06`` in ``/work``, beside the locked limits and bench, with ``build/``
linked to an empty folder, ran the release command at the pinned thread counts with an empty
``HOME``:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It rebuilt both levels to GDS, the top's five ECO steps and the stage check after them included,
ran the gate-level simulations, the project's checks (flat timing passed), ``make bus-plan`` and
the slack gate, and then the sign-off of each level, in 59 minutes:

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cunene_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels' ``record`` checks passed (17 of 17 and 18 of 18), and the top's ``goals`` 5 of 5
(191,960 um2, at most 192,000; 281.81 mW, at most 330; 9 and 4 cycles of latency; 994 requests per
1,000 cycles). The rebuilt final DEFs have the same digests as the working copy's (top
``94c412e5b3fb``, bank ``fac46e431e04``). The stage check after the ECO listed 6,798 nets and none
over 98 um, and ``make bus-plan`` found no departure; its two tables in the clone differ from the
committed ones only in the commit named on their first line.

The check lines of the release run are in ``runs/release_1_6_sf_bank.txt`` and
``runs/release_1_6_cunene_sf.txt``.

.. list-table:: Sign-off figures, release 1.5 and 1.6
   :header-rows: 1

   * - figure
     - release 1.5 (``bank_eco_2``, ``top_eco_6``)
     - release 1.6 (``bank_eco_2``, ``top_eco_7``)
   * - bank setup / hold
     - +16.0 / +9.9 ps
     - +16.0 / +9.9 ps
   * - bank power (goal at most 36 mW)
     - 30.51 mW
     - 30.51 mW
   * - top die area (goal at most 192,000 um2)
     - 191,960 um2
     - 191,960 um2
   * - top setup / hold, every mode
     - +11.3 / +5.3 ps
     - +11.9 / +5.3 ps (``cp_index[1]`` into the foot's ``staged_completion``, slow; a scan input
       of ``hit_ahead``, fast)
   * - top IR drop, VDD / VSS
     - 0.91% / 1.02%
     - 0.91% / 1.02% (7.12 mV)
   * - top power (goal at most 330 mW)
     - 281.8 mW
     - 281.8 mW
   * - top mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - top coverage, lines / branches
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - top DRC windows checked
     - 395 of 1,974
     - 395 of 1,974

Not run in the release clone: ``make check-tests`` (run in the working copy on the same layouts,
all ten scripts passing), ``make handoff check-handoff`` (working copy, 18 of 18 sessions),
``make equiv`` (working copy, four proofs) and ``make model`` (working copy). The top's ``drc``
check ran the deck on the sign-off command's own draw of 395 windows. After the release, the
working copy on the same layout ran ``signoff run signoff/cunene_sf.toml --only drc --seed 23 -j 12``,
which passed on another draw of 395 windows (372,647 markers in the 16 rules that stock blocks
break too, not judged). The draws may share windows, and the rest of the die's windows were not
checked.
