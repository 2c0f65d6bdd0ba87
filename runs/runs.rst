.. ----------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------

====================
Navelwort-TRC runs
====================

Every run of the physical flow that decided something is listed below,
newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the
10% macro derate and the specification's uncertainty, from placement
parasitics and ideal clocks until a clock tree exists. Hold, overflow and DRC
need a clock tree and routing, which no run has reached yet. Areas are
standard cells without taps, fill or macros.

.. table:: Runs of the flow

   ====  ==========  ==================  ========  ========  ====  ========  ===  =========  ==============================
   run   commit      stage reached       WNS ps    TNS ns    hold  overflow  DRC  area um2   record
   ====  ==========  ==================  ========  ========  ====  ========  ===  =========  ==============================
   1     see record  detailed placement  -68       -18.4     --    --        --   19,893     run01_trial_placement.rst
   2     2ed579e     detailed placement  -21.8     -0.13     --    --        --   17,404     run02_depth8_placement.rst
   ====  ==========  ==================  ========  ========  ====  ========  ===  =========  ==============================
