.. ----------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------

====================
Navelwort-TRC runs
====================

Every run of the physical flow that decided something is listed below,
newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the
10% macro derate and the specification's uncertainty, from placement
parasitics and ideal clocks in runs 1 and 2. Runs 3, 4, 9, 12 and 19 give the
figures of the flow's own repair after global routing, with global-route
parasitics and propagated clocks, setup at SS and hold (in ps) at both
corners. Runs 5, 7, 8, 10, 11, 13, 14, 15, 17 and 18 give the sign-off run's figures on the routed block, with
extracted parasitics, over both modes and three corners; run 5's DRC count
covers the 87 of 435 windows that the deck ran on. Run 13 failed the
sign-off with six open nets, which its timing read without parasitics. Areas are standard cells
without taps, fill or macros, after placement in runs 1 and 2, after the
tree stage in runs 3 and 4, after global route in runs 9, 12 and 19, and on the final
database in runs 5, 7, 8, 10, 11, 13, 14, 15, 16, 17 and 18. Run 14 is run 13 from the
ECO stage on. Run 15 is the whole build of release 1.3. Run 16 is the
release 1.4 ECO on run 15's block, whose sign-off failed on six
corner-spacing markers of the deck in the ECO's window (its DRC count). Run 17
is the whole build of release 1.5, whose sign-off passed after a build of
another commit. Run 18 is release 1.5's one sign-off run of one commit from
a clean checkout, which passed. Run 19 is two trials on run 18's
databases: global-route layer adjustments, stopped after two passes of the
detailed route, and a global placement without its routability loop.

.. table:: Runs of the flow

   ===  ==========  ==================  ==========  ======  =====  ========  ===  ========  ==========================
   run  commit      stage reached       WNS ps      TNS ns  hold   overflow  DRC  area um2  record
   ===  ==========  ==================  ==========  ======  =====  ========  ===  ========  ==========================
   1    see record  detailed placement  -68         -18.4   --     --        --   19,893    run01_trial_placement.rst
   2    2ed579e     detailed placement  -21.8       -0.13   --     --        --   17,404    run02_depth8_placement.rst
   3    e43eec8     global route        +2.0        0       +9.2   0         --   18,927    run03_first_route.rst
   4    2598ecb     global route        +1.2        0       +15    0         --   19,079    run04_route_memory.rst
   5    201518b     GDS, sign-off run   -50.0       -0.12   -2.9   0         0    19,137    run05_routed.rst
   6    42ad77d     global route        see record  --      +15    0         --   --        run06_closure_trial.rst
   7    ba8481e     GDS, sign-off run   -126.1      -0.13   +2.4   0         0    18,907    run07_release.rst
   8    8ad87aa     GDS, sign-off run   -13.8       -0.01   -6.0   0         0    18,905    run08_lockup.rst
   9    8f6e1f5     global route        +40.1       0       +17.2  0         --   20,017    run09_hold_margin.rst
   10   7129ec1     GDS, sign-off run   +31.9       0       +7.3   0         0    18,996    run10_signoff.rst
   11   90f1fc2     GDS, sign-off run   +28.6       0       +7.9   0         0    18,996    run11_release.rst
   12   701515c     global route        +40.3       0       +15.0  0         --   18,920    run12_trials.rst
   13   35a1469     GDS, sign-off run   +37.8       0       +8.8   0         0    18,920    run13_release.rst
   14   cb367e6     GDS, sign-off run   +31.2       0       +8.8   0         0    18,920    run13_release.rst
   15   d27f7bf     GDS, sign-off run   +31.0       0       +8.6   0         0    18,920    run15_release.rst
   16   e734545     ECO, sign-off run   +13.2       0       +8.6   --        6    18,925    run16_skip_loss_eco.rst
   17   134b25f     GDS, sign-off run   +16.0       0       +3.7   0         0    19,009    run17_release.rst
   18   39fa656     GDS, sign-off run   +13.1       0       +2.9   0         0    19,009    run18_signoff.rst
   19   see record  detailed route      +40.1       0       +15.0  0         --   19,020    run19_trials.rst
   ===  ==========  ==================  ==========  ======  =====  ========  ===  ========  ==========================
