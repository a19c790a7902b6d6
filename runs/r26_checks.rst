==========================================================
Run 26: further DRC draws and mutant 91's bounded runs
==========================================================

Run 26 ran in the working tree at commits 569eac8 to d26f1b4, whose layout
inputs equal those of Run 25: the final DEFs of the three ECO 3 levels are
Run 25's (9fbe2885971353ce, 0b1c6e44e42c6c3a and dd8819d5a9f7ed02). It
changed no layout and no sign-off input.

1. DRC draws
============

Sign-off's DRC judges a draw of the die's 10 um windows on each run, and
``--seed`` draws others. Each draw below ran as ``signoff run
signoff/LEVEL.toml --only drc [--seed N] -j J --out FOLDER``, in its own
folder, with 6 threads (3 on ``pbuf_t32_eco3``), two or three side by side.
``scripts/drc_windows.py`` gives the windows judged
(``r26_drc_windows_eco3.txt``, ``r26_drc_windows_hs_eco3.txt``,
``r26_drc_windows_t32_eco3.txt``).

================== =============================== ========= ===============================
Level              Draws                           Markers   Windows judged
================== =============================== ========= ===============================
``pbuf_eco3``      default, seeds 1 to 4            0        280 of 560
``pbuf_hs_eco3``   default, seeds 1 to 3            0        264 of 560
``pbuf_t32_eco3``  default, seeds 1 and 2           0        255 of 609
================== =============================== ========= ===============================

Each draw passed with no marker. The draws come back to the same windows
often: on ``pbuf_eco3`` the four seeds added 73, 46, 26 and 23 windows to the
default draw's 112. The windows not judged are mapped and listed in each
report and have not been judged.

2. Mutant 91 on the ECO 3 units
===============================

The unit proof's induction on the ECO 3 stored queue runs 20 steps, too few
to fill it, so a fault that shows only with a full queue leaves it
undecided. A bounded run of the same assertions now stands beside it, two
steps past the cover's last step: 86 steps for 32 records and 150 for 64
(``formal/stored_start_deep.sby``, ``scripts/mutant_91_units.py``). Its
counterexample fails the step; the step passes only if it passes as well.

========================================= =========================================== ==========
Run                                       Result                                      Bounded run
========================================= =========================================== ==========
``make formal-mutant-91-eco3-hs-eco3``    3 passed (equiv, axi_rd, tx_dma)            154 s
``pbuf_eco3`` (script, same arguments)    3 passed                                    154 s
``pbuf_t32_eco3`` (script)                3 passed                                    1,701 s
``make test-formal-mutant-91-eco3``       each of the four faults failed its own step
                                          as it must
``head_reloaded_full_eco3``               tx_dma: induction undecided (UNKNOWN),      528 s
                                          bounded run failed at step 69
========================================= =========================================== ==========

The new fault (``tests/cases/formal_91/head_reloaded_full_eco3.patch``)
reloads a waiting record only while the queue holds 31 records. Before the
bounded run it left the tx_dma step undecided; with it the step fails. A
first form of the change ran the proof itself to 86 steps with the
synthesized model: the real units passed in 2 minutes, but on the new fault
the induction engine stopped with a broken pipe while it wrote its
counterexample and took the base case down with it, so the step ended as an
error. The bounded run is therefore a task of its own.

CI runs ``formal-mutant-91-eco3-eco3`` in its speed-grade lane and
``formal-mutant-91-eco3-hs-eco3`` in its function lane; the derivative's
64-record queue runs only when named.

3. Not run
==========

* DRC on the windows that no draw reached (listed in each report).
* The bounded runs decide only faults that show within their steps.

4. CI
=====

``.ci/run`` as one command in a clean clone of d26f1b4, which holds the new
CI lanes, with the shared documents beside it: 26 steps passed and none
failed, 1,166 s from the first step to the last and 19 min 32 s from start
to end, with one DRC draw of ``pbuf_t32_eco3`` on 3 threads beside it at first
(``ci-t32-eco3-early`` the longest step, 972 s). Both per-level steps of
mutant 91 printed the bounded run's pass (310 s and 317 s). Later commits
change only documents and run records.
