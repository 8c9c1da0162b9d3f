Run 25: single-fanout buffers on failing paths, removed in rounds in the ECO stage
==================================================================================

Run 25 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` in run 24's clean clone and build folder, moved to ``3d20d76`` at 09:46. Only the ECO stage's script changed, so the stages to routing were kept by their input hashes (the log reads "route: inputs unchanged, 5_3_fillcell.odb kept") and the ECO stage, the stream, one whole sign-off run and the own checks ran again.

Cause
-----

Run 24's worst path at sign-off, ``u_eq/m_scale[0]`` to ``u_eq/out_fifo[1]`` (-0.227 ns at slow), carried four single-fanout buffers (``rebuffer50348``, ``rebuffer50328``, ``rebuffer50314``, ``rebuffer53353``, 0.14 to 0.19 ns each), which the ECO stage's delay-line rule (runs of three or more) left in place. Each drives one load a few microns away, so it isolates no wire; the repair that inserted it put it on the branch that it judged not critical. The ECO repair cannot take such buffers out itself: with its buffer removal allowed, a trial stopped in the router's incremental mode with ``GRT-0703``, as ``remove_buffers`` does there.

Two probes on run 24's final database placed the loss that the ECO stage's own estimate did not see. With the sign-off run's slow SPEF and with the flow's own extraction of the same database (capacitance scaled by 1.12, as the ECO stage does), ``report_checks`` to ``out_fifo[1]`` read -0.227 ns both times, equal to sign-off; with placement estimates on every net it read -0.423 ns. The ECO repair's own figure for that endpoint was -0.15 ns, so about 0.08 ns were lost between the repair and the routed database, in the legalization and the new routes of the 1,315 nets that the route session touched, not in the extraction.

Fix
---

Commit ``3d20d76`` widens the rule and repeats it:

- a run of one or two single-fanout buffers on a path that fails setup (slack under 0.05 ns) goes too, where the run's driver, its buffers and its load lie within 20 um per buffer plus 20 um (runs of three or more keep the old rule);
- after the first sizing, up to three more rounds end the global router's incremental mode, look again at the failing paths, remove what they now carry and size again (the removal cannot run inside that mode).

Trials of the functional session on run 24's databases (8 threads, ``/var/cache/trial25*``), each the repair's own estimate at slow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Removed
     - After the repair
   * - Run 24's script (``5f7b4fd``), in run 24
     - 63
     - -0.15 ns, TNS -4.71 ns
   * - Shorter runs, one round
     - 89
     - -0.04 ns, TNS -0.29 ns
   * - Shorter runs, the repair's own buffer removal allowed
     - 89
     - stopped with ``GRT-0703``
   * - Shorter runs, gate cloning allowed
     - 89
     - -0.04 ns, TNS -0.29 ns
   * - Shorter runs, setup margin 0.15 ns
     - 89
     - -0.04 ns, TNS -0.30 ns
   * - Shorter runs, buffering allowed
     - 89
     - -0.04 ns, TNS -0.32 ns
   * - Shorter runs, two rounds
     - 116
     - +0.02 ns, TNS 0, 7 hold buffers
   * - Shorter runs, up to four rounds (``3d20d76``)
     - 123
     - +0.04 ns, TNS 0, 7 hold buffers

Run 25
------

.. list-table::
   :header-rows: 1

   * - Step (12 threads)
     - Ended
     - Figures
   * - ECO functional session, its own estimate
     - 09:56
     - before -1.11 ns, TNS -68.74 ns; 89, 27, 3 and 4 buffers removed in four rounds; after the repair +0.04 ns, TNS 0, 7 hold buffers, 759 cells changed
   * - ECO route session
     - 11:18
     - 1,384 nets touched; 7,815 to 0 violations (30 min), 14 antenna nets, 35 diodes; 1,386 to 0 (25 min), 1 antenna net, 1 diode; 60 to 0 (20 min), no antenna net

Extracted by the flow's own session (the same extraction and capacitance scale as sign-off's, which agreed with sign-off's timing on run 24 to the picosecond), the routed database of run 25 read -0.19 ns at slow with a TNS of -1.52 ns, against -0.227 ns and -11.76 ns in run 24. The worst path, ``u_acs/g_butterfly[0].select[1]`` to ``u_acs/g_second_bank[0].held[2]``, read -0.467 ns before the repair and -0.187 ns after the route, while the repair's own figure for every endpoint was +0.04 ns or better. Only three cells on it were sized. The same path read +0.193 ns with placement estimates on every net and -0.181 ns with estimates from the route guides, so in the decoder the placement estimate that the resizer puts on the nets of each cell that it sizes is about 0.38 ns too optimistic over the path (in the equalizer it was 0.2 ns too pessimistic, above). The run was stopped after its ECO stage (11:26), since its sign-off could not pass, and was not streamed or signed off.

Run 26: a second ECO pass
-------------------------

Commit ``63b19c3`` adds a second pass of the ECO stage's three sessions (stage ``eco2``, in the flow variant ``eco2``), which extracts the first pass's routed database and repairs it again with its new routes seen. Run 26 is ``make signoff`` with the same settings in the same clone, moved to ``63b19c3``; every stage to the first ECO pass was kept by its hash. Its route session stopped at once with ``ODB-0359`` ("Attempt to change the origin of FIRM instance ANTENNA_557"): the first pass's antenna diodes are FIRM, and a diode on a net that the repair merged counts as a changed cell, which the session moves to mark its nets for the router. Commit ``c6f6cb7`` sets them to PLACED before the second pass, and the run went on from the second pass at 12:01.

The second pass's functional session then ran as planned: before -0.19 ns, TNS -1.52 ns (the same as the own extraction above); 6 and 5 buffers removed in two rounds; after its repair -0.03 ns, TNS -0.06 ns in its own estimate, 121 cells changed. Its route session stopped again, in the hold repair, with ``EST-0104`` ("inconsistent parasitics state"): the nudge of the changed cells leaves their nets' estimates invalid, and in the first pass the shift repair had found setup misses and brought them up to date before the hold repair, while in the second it found none. Run 26 was given up there (12:15), not streamed or signed off.

Commit ``d9fe0a9`` estimates the parasitics after the nudge, moves FIRM diodes there as well (in place of the separate step of ``c6f6cb7``) and reads the extraction again during the repair (below). Since the ECO stage's scripts changed, its first pass runs again: run 27 is ``make signoff`` with the same settings in the same clone, moved to ``d9fe0a9`` at 12:16, with every stage to routing kept by its hash.

Extracted parasitics during the repair
--------------------------------------

Since the placement estimate misleads the repair, two trials of the functional session read the extraction again after each sizing round for every net whose pins are unchanged (a copy of the SPEF without the nets of new cells and of cells whose connections changed, 250 to 1,100 nets). On run 25's routed database (the second pass's input) the view after the first round was +0.05 ns, against -0.06 ns from the estimate, and the repair stopped there. On the route stage's database (the first pass's input) it was -0.10 ns, against -0.04 ns from the estimate, where the routed result of run 25 was -0.19 ns. Such a view is closer to the routed result than the estimate, but it still leaves out the legalization and the new routes of the changed cells. Commit ``d9fe0a9`` puts it in both passes: after each sizing round the extraction is read again (``flow/spef_keep.py`` writes the copy), and the rounds go on while setup misses by this view, up to four.

Run 27
------

The first pass's functional session of run 27 (12:29): before -1.11 ns, TNS -68.74 ns; 89 buffers removed; after the first sizing -0.04 ns by the estimate and -0.10 ns with the extraction read again (1,106 nets left out of the copy); a second round found no buffer to remove and sized again from that view, to +0.05 ns, TNS 0; 7 hold buffers, 743 cells changed. Its route session touched 1,380 nets and took 7,671 violations to 0, then two antenna rounds (15 nets and 42 diodes, then 3 nets and 3 diodes) to no antenna net. The second pass then read the routed database at -0.19 ns, TNS -5.30 ns, on the same decoder path as run 25 (``select[1]`` to ``held[2]``, -0.188 ns), so the first pass's view had been far too optimistic again.

A probe of the first pass's functional database with the last copy of the extraction found why: ``read_spef`` drops the parasitics of every net that the file leaves out, so the nets left out (those on new cells and on cells whose connections changed) had no wire at all in that view. The net from ``select[1]`` to its five loads read 17 fF there, against 114 fF extracted after the route. Run 27 was stopped in its second pass's repair (13:34).

Commit ``3e3389d`` estimates those nets again after each read (``est::estimate_parasitic_net`` on each; a probe showed the net back at 0.08 pF of wire). Run 28 is ``make signoff`` with the same settings in the same clone, moved to ``3e3389d`` at 13:34, with every stage to routing kept. Its first pass's functional session, with those nets estimated, read -0.10 ns (TNS -1.86 ns) after the first sizing, -0.08 ns (TNS -0.68 ns) after a second round with 46 more buffers removed, and -0.08 ns (TNS -0.22 ns) after four rounds (139 buffers removed in all, 5 hold endpoints repaired, 762 cells changed), a view that no longer shows the repair's own estimate's optimism. The worst endpoint left in the repair's last round was the enable of the clock gate ``_293211_`` (-0.075 ns), where sizing had run out. Its route session (1,407 nets touched) ended at 14:45 with no violation and no antenna net after two antenna rounds (39 and 10 diodes). The second pass's extraction of that routed database read -0.20 ns, TNS -5.13 ns, against -0.19 ns and -5.30 ns in run 27, so the better view changed the routed result by nothing: the decoder's worst paths lose in the legalization and route of their changed cells what the repair gains, and sizing alone does not close them. The second pass, the stream, the sign-off run and the own checks of run 28 were still to come when this record was written.

Not checked
-----------

Run 25 and run 26 were not streamed and had no sign-off run, so their DRC, LVS, antenna, hold, power and IR figures are not known; run 25's setup figure is the flow's own extraction, which matched sign-off on run 24 but was not compared on run 25. The trials' figures are the repair's own. The stricter antenna deck was not run.

Run 28's second ECO pass was stopped by the end of its session. The next session began on a new machine without the build folder, so the second pass, its stream and its sign-off were never measured, and the chain of ``make signoff`` with both passes has not run to its end.
