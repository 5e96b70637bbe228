DRC windows of the release 1.1 layout
=====================================

Sign-off runs the kit's DRC deck on 10 um windows of the die, 119 of its 594
(a fifth) in a run, drawn by the run's seed. Run S5 judged one draw on F8. To
cover more of the die, the DRC check ran alone three more times on F8, each
with a seed of its own and its own output folder, from the clean checkout
that built F8:

.. code-block:: text

   signoff run signoff/lpu.toml --only drc --seed 2 -j 2 --out /var/cache/so/drc_seed2
   signoff run signoff/lpu.toml --only drc --seed 3 -j 2 --out /var/cache/so/drc_seed3
   signoff run signoff/lpu.toml --only drc --seed 4 -j 2 --out /var/cache/so/drc_seed4

The three runs (D2, D3 and D4) took about 95 minutes side by side. Each
passed, with no marker in a rule that stock blocks keep:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   ran 258 rules; markers in /var/cache/so/drc_seed2/drc/violations.txt
   note: 179744 markers lie in 17 rules that stock blocks break too, and are not judged
   note: 176182 markers lie in 16 rules that stock blocks break too, and are not judged
   note: 182678 markers lie in 17 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` counts the distinct windows over the four draws
from the GDS clips in each run's ``drc`` folder. It places each clip at the
median centre of its shapes, so two windows whose shapes are mostly long
wires can fall on one place, and the count is a lower bound:

.. code-block:: text

   drc_windows: S5: 119 clips, 114 distinct windows
   drc_windows: seed2: 119 clips, 117 distinct windows
   drc_windows: seed3: 119 clips, 115 distinct windows
   drc_windows: seed4: 119 clips, 118 distinct windows
   drc_windows: at least 288 distinct windows over 4 runs

========  =======  ======================  ========================
Run       Seed     Judged markers          Markers in stock rules
========  =======  ======================  ========================
S5        default  0                       182,552 (17 rules)
D2        2        0                       179,744 (17 rules)
D3        3        0                       176,182 (16 rules)
D4        4        0                       182,678 (17 rules)
========  =======  ======================  ========================

At least 288 of the die's 594 windows have now been judged on F8, with no
marker in a judged rule. The other windows, about half the die, have not been
checked by the deck. The seed runs checked F8 only. A new layout needs its
own draws.
