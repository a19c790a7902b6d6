==========================================================
Run 29: further DRC draws on releases 1.9 to 1.11
==========================================================

Run 29 ran in the clone of Run 28, on its three layouts (final DEFs
9dbee57ab6f8db11, afa4662e3eee780b and 4ef2a2bd7f235d4e), with that clone at
commit 0839784, whose layout inputs and sign-off configurations equal those
of 39ab993 but for the list of pending items, which no draw needed since
every draw passed. It changed no layout and no sign-off input.

Sign-off's DRC judges a draw of the die's 10 um windows on each run, and
``--seed`` draws others. Each draw below ran as ``signoff run
signoff/LEVEL.toml --only drc --seed N -j J --out FOLDER``, in its own
folder: seed 1 of releases 1.9 and 1.11 with 4 threads, two side by side
beside ``.ci/run``, and the later seeds with 3 threads, four side by side.
The default draw is that of Run 28's release run. ``scripts/drc_windows.py``
gives the windows judged (``r29_drc_windows_eco4.txt``,
``r29_drc_windows_t32_eco4.txt``, ``r29_drc_windows_hs_eco4.txt``).

================== =============================== ========= ===============================
Level              Draws                           Markers   Windows judged
================== =============================== ========= ===============================
``pbuf_eco4``      default, seeds 1 to 4            0        281 of 560
``pbuf_t32_eco4``  default, seeds 1 to 3            0        281 of 609
``pbuf_hs_eco4``   default, seeds 1 to 3            0        256 of 560
================== =============================== ========= ===============================

Each draw passed with no marker; each took 2,300 to 3,000 s. The draws come
back to the same windows often: on ``pbuf_eco4`` the four seeds added 70,
43, 28 and 28 windows to the default draw's 112. The windows not judged are
mapped in each list and have not been judged.
