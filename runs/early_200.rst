Early sign-off on the placed layout
===================================

The early checks of the sign-off command ran on the placed DEF of the 200-entry layout (``build/flow/results/asap7/kaersutite_ha/base/3_place.def``, written at the last flow run), with the configuration as committed. It took about 4 minutes and gave SIGNOFF PARTIAL, which is the best verdict of an early run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 12 s
   PASS  constrained  26 of 26 items passed, 222 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n, trst_n
   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  sdc          31 of 31 items passed, 223 s
   figures: timed_endpoints=89682 exceptions=22 excepted_endpoints=850 max_delays_ns=32.618

An earlier early run, before the functional ports got shift-mode budgets in the configuration, failed ``constrained`` with 85 unconstrained scan inputs of the hclk registers in shift. Giving the ports their budgets in shift and leaving the hclk test mux open in the constraints cleared it.
