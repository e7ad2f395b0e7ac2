Unconnected supplies after the way's global placement
=====================================================

The first ``make ci-flow`` on the globally placed way stopped on its supply
check::

  FAIL supply: place1923/VDD is not on a POWER net
  FAIL supply: place1923/VSS is not on a GROUND net
  ...
  CI-FLOW FAIL: 2110 problems in build/flow/ste_way/3_1_global_place.odb

Timing-driven global placement inserts buffers while it runs, and none of them
had been put on VDD and VSS, because the grid stage's connection rules are
only applied by ``global_connect``. The global placement stage now
calls ``global_connect`` after the stitching, and the place stage calls it
again after repair.

The grid check of the same gate then failed with PSM-0069, since after global
placement the cells are not yet on rows and no rail reaches them. At that stage
the CI gate checks the grid with ``check_power_grid -floorplanning`` and
checks every cell's supply pins by their nets. The full grid check runs at the
grid stage, where taps and macros are the only instances.

=========================  ========  ======
Figure                     Before    After
=========================  ========  ======
ci-flow problems           2,110     0
=========================  ========  ======
