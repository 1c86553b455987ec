Run 17: further draws on the 4.8 GS/s grade
===========================================

After the release run, the grade's configuration ran two further DRC draws and four further
mutant draws on the layout and sources of run 16 (the project's build at commit ``19f8b63``,
whose grade DEF equals run 16's byte for byte), each with ``--only`` and an output folder of
its own::

   signoff run signoff/kokyu_lin_fast.toml --only drc --seed 2 -j 4 --out .../fast_drc2
   signoff run signoff/kokyu_lin_fast.toml --only mutants --seed 2 -j 8 --out .../fast_mut2

DRC
---

Draws 2 and 3 passed, each on another 42 of the die's 208 windows, with no violation outside
the rules that stock blocks break too::

   PASS  drc          3 of 3 items passed, 619 s
           note: the deck ran on 42 of the die's 208 windows; --seed draws others

With the default draw of run 16, the deck has run on three samples of 42 windows.

Mutants
-------

=========  =====================  =====================  ========================
Draw       All modules            Control logic          Survivors
=========  =====================  =====================  ========================
default    28 of 30 (run 16)      18 of 20 (run 16)      12, 29, 99, 100
seed 2     28 of 30               17 of 20               5, 15, 99, 101, 110
seed 3     27 of 30               20 of 20               1, 11, 26
seed 4     28 of 30               19 of 20               1, 26, 106
seed 5     30 of 30               18 of 20               97, 101
=========  =====================  =====================  ========================

Every draw passed its bars, and each left exactly the survivors of the same draw of release
1.1 after that release's last bench change (testbench notes of release 1.1), so the shorter
period neither hides a fault from the bench nor shows a new one. Their explanations stand, and
the grade needs no bench of its own.
