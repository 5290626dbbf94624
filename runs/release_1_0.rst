Release run of version 1.0
==========================

The release run (`signoff run signoff/kaersutite_ha.toml --release -j 10`) was made in the clean clone of commit c60e47b, on the layout that `make signoff` had rebuilt there from commit fce221f (the commits between them change no RTL, bench, constraint, layout script or sign-off file). With `--release` an open item fails. It cannot be combined with `--record`, and the clean run's `record` check had found every main figure within 2% of `runs/signoff.csv`, so that file stands.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  structure    7 of 7 items passed, 128 s
   PASS  grid         7 of 7 items passed, 171 s
   PASS  bench        17 of 17 items passed, 267 s
   PASS  crossings    10 of 10 items passed, 534 s
   PASS  coverage     3 of 3 items passed, 571 s
   PASS  equiv        6 of 6 items passed, 686 s
   PASS  lvs          7 of 7 items passed, 1076 s
   PASS  macros       11 of 11 items passed, 1502 s
   PASS  power        5 of 5 items passed, 1949 s
   PASS  gatesim      24 of 24 items passed, 2018 s
   PASS  parasitics   3 of 3 items passed, 2092 s
   PASS  electrical   19 of 19 items passed, 2092 s
   PASS  slack        63 of 63 items passed, 2106 s
   PASS  corners      14 of 14 items passed, 2112 s
   PASS  ir           2 of 2 items passed, 2464 s
   PASS  rtl          7 of 7 items passed, 2629 s
   PASS  drc          3 of 3 items passed, 2703 s
   PASS  mutants      3 of 3 items passed, 2714 s
   PASS  routing      5 of 5 items passed, 2960 s
   ERROR sdc          0 of 1 items passed, 5776 s
   ERROR exceptions   0 of 1 items passed, 5776 s
   ERROR constrained  0 of 1 items passed, 5776 s
   ERROR clocks       0 of 1 items passed, 5776 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL kaersutite_ha (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

The four timing audits ran out of their hour as in the clean run (`runs/timing_audits.rst`), and under the release bars their open rows fail. Every other check passed with the figures of the clean run (`runs/final_v7.rst`).
