Foot replay trials: a replay checked in the cycle after it becomes replay-ready
===========================================================================

The foot checked a replay one cycle after the plan's cycle. A replay-ready entry loaded the port
register one edge after it became replay-ready, and the check followed in the cycle after that.
The models' case "Waiters on one set" therefore gave Y's result at edge 18 and Z's at edge 27
instead of 17 and 25, and ``req_ready`` was low in the cycle that ends at edge 9 instead of 8.
The foot's unit bench now holds that case and five more from the models' document, and all six
failed by one cycle on release 1.4's RTL (``ERROR ... Y result at edge 18, expected 17``).

The fix loads the port register with the entry that is replay-ready at the next edge, at that
edge, so its check follows at once. ``req_ready`` must then be low in the cycle before, which
depends on that cycle's wake-ups and check, while its port budget leaves about 460 ps of the
cycle. The runs below are the top's layouts of the RTL's versions, in order, on the bank of
release 1.4 (``bank_eco_2``, final DEF ``fac46e431e04``), the same floorplan, pins and bus plan.
Placed figures are the stage reports' or, where the run stopped there, the repair's own at the
end of placement, with ideal clocks.

Runs
----

``top_place_20``
   ``req_ready`` formed in the cycle from the check's outcome. Placed setup -116.5 ps on the path
   from the port register's set copies through the check into ``req_ready``, and -77 ps on the
   replay's key into the port register (the pick, then a 32-way select of the key). The foot
   spans 200 um of the band and 150 um of the spine, so the check's compares reach the pin over
   long wires.
``top_place_21``
   Dedicated compares for the wake-up in the check cycle. -133.4 ps, now from the completion
   register through the waiters' predecessor compares into ``req_ready``.
``top_place_22``
   The next cycle's wake-ups formed a cycle ahead, from the delay line and the completion bus,
   and the completing recall's victim read out of the CAM into a register. -64.4 ps on the key
   select, ``req_ready`` -51.7 ps, 60,276 cells (54,316 in ``top_place_20``).
``top_place_23``
   The wake-up itself from the predicted flip-flops. The placement's check stopped on one cell
   outside its region (DPL-0033); the check now prints the cells that break it.
``top_grt_19``
   The set's lookup in flight kept per entry, the returning row of the age matrix as a register.
   Tree +13.4 ps, but the first global route ended 23,392 tracks over the adjusted capacity,
   23,107 of them in the foot band between x 160 and 200 um, where the table's keys fed five
   place compares each (2,911 logic cells in 20 um of band against 2,108 in release 1.4).
``top_grt_20``
   Two of the compares shared or made registers. 3,385 tracks over, at x 200 to 220 um.
``top_grt_21``, ``top_grt_22``
   The younger compares dropped (a check woken by the return has the return's set, and a younger
   entry on it waits on the return, which then wakes it in any case), the blockers kept as
   entry numbers. 6,665 tracks over at the foot density of 0.55, most at x 260 to 280 um over the
   age matrix, and 2,255 at 0.50 (a trial in a worktree). The counts moved with the placement more
   than with the density. A generic synthesis of the foot put the CAM's read-out of the completing
   victim at 6,900 of the 8,600 gates that the change added (41,419 before, 49,992 with it).
``top_place_24``, ``top_cts_14``, ``top_grt_23``
   The CAM read-out replaced by the CAM's own match of the completing index, with that index
   registered as one-hot. The foot added 3,066 generic gates. The first global route ended 219
   tracks over the adjusted capacity, all in the foot band (M2 42, M3 3, M4 100, M5 1, M6 73),
   against 68 in release 1.4. Placed setup -35.8 ps, after the tree -26.7 ps. Setup -15.4 ps from ``req_addr`` into ``hit_ahead``, the compare
   of a new request's set, hold +10.1 ps.
``top_route_17``
   No router marker. Setup -0.3 ps, hold +8.8 ps.
``top_eco_4``
   The ECO as before (no slew buffer, 42 length repeaters, no hold buffer): ``req_ready`` -1.6 ps,
   through the CAM match of the completing index. A threshold step (RVT to LVT, LVT to SLVT, 13
   cells) reached -0.5 ps, with every cell of the path SLVT.
``top_eco_5``
   A setup step sized up 68 cells and placed only those: +7.4 / +8.6 ps, no marker. Sign-off's
   ``slack`` check alone passed on it (+2.7 / +9.5 ps), but flat timing read -6.5 ps
   (``req_addr[26]`` into ``hit_ahead``) and -5.6 ps (``ack_id[4]`` into its mesh register).
   Flat timing takes the port budgets' reference pin about 16 ps later than the top's sessions
   (591.7 against 575.1 ps), and the acknowledge inputs carried up to nine hold buffers that the
   routed top's fast hold (45 to 56 ps of slack) no longer needed. ``hit_ahead``'s leaf clocked it
   75 ps before the reference pin.
``top_eco_6``
   The threshold and setup steps work to 25 ps. The threshold step moved 60 cells, 48 of them
   the acknowledge inputs' RVT hold buffers to LVT. The setup step sized up 15 cells and put a
   BUFx2 ahead of ``hit_ahead``'s clock pin (its fast hold +59 ps, its own paths +222 ps). Stage
   report +5.7 / +5.3 ps, flat timing +3.6 ps (bank 5's victim select, as before) / +5.3 ps, the
   acknowledge inputs +8.5 ps, no router marker. Final DEF ``ccf665ff915e``.

.. list-table:: Release 1.4 against the new foot
   :header-rows: 1

   * - figure
     - ``top_eco_3``
     - ``top_eco_6``
   * - Y and Z of "Waiters on one set", foot unit bench
     - edges 18 and 27
     - edges 17 and 25
   * - synthesized cells, top
     - 46,708
     - 48,819
   * - foot region at the floorplan
     - 4,912 um2, x 125.5 to 338.6 um, up to y 149.6 um
     - 5,251 um2, x 117.9 to 346.2 um, up to y 157.2 um
   * - placed setup, stage report
     - -25.4 ps
     - -35.8 ps
   * - first global route, tracks over the adjusted capacity
     - 68 (foot band)
     - 219 (foot band)
   * - stage setup / hold after the ECO
     - +34.9 / +6.9 ps
     - +5.7 / +5.3 ps
   * - flat timing setup / hold
     - +3.6 / +7.5 ps
     - +3.6 / +5.3 ps
   * - cells after the ECO
     - 54,582
     - 58,861

Not checked
-----------

The foot band's 219 tracks were not worked down; detailed routing ended with no marker. The
RTL's timing into ``req_ready`` and ``hit_ahead`` has no margin of its own: the ECO's threshold,
sizing and clock steps give it the last 6 to 17 ps. A shorter form (``hit_ahead`` split into
its new-request and replay parts, joined in the next cycle) was not tried, because each RTL
change moved the foot band's congestion by thousands of tracks.
