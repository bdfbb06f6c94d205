Runs
====

Every run that decided something, newest last. Timing is in ns. Placed
runs are timed with ideal clocks and wires estimated from placement, at
the slow corner for setup and at the slow and fast corners for hold
(before any clock tree, so hold is not repaired). Routed runs give the
sign-off figures (setup at the slow corner, hold at the fast corner, worst
over the three modes) and the router's violations. Area is the
standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold slow / fast
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Utilization
     - Record
   * - L1
     - e6537f5
     - lane
     - placed
     - +0.497
     - 0
     - -0.720 / -0.301
     - not run
     - not run
     - 11,071
     - 166,901
     - 73.2%
     - `L1 <lane_place_1.rst>`_
   * - C1
     - 6dae4c6
     - chip
     - placed
     - -37.26
     - -1985.6
     - -0.689 / -0.281
     - not run
     - not run
     - 26,510
     - 423,169
     - 69.0%
     - `C1 <chip_place_1.rst>`_
   * - L2
     - 7d805c1
     - lane
     - placed
     - +0.249
     - 0
     - -0.719 / -0.300
     - not run
     - not run
     - 10,124
     - 160,819
     - 71.8%
     - `L2 and C2 <resets.rst>`_
   * - C2
     - 7d805c1
     - chip
     - placed
     - -37.38
     - -1952.1
     - -0.689 / -0.281
     - not run
     - not run
     - 24,466
     - 408,527
     - 68.7%
     - `L2 and C2 <resets.rst>`_
   * - C3
     - 7d805c1
     - chip
     - placed
     - -34.41
     - -1751.6
     - -0.687 / -0.280
     - not run
     - not run
     - 24,341
     - 406,680
     - 68.6%
     - `C3 and C4 <chip_flow_sdc.rst>`_
   * - C4
     - e98af88
     - chip
     - placed
     - -1.000
     - -2.274
     - -0.680 / -0.277
     - not run
     - not run
     - 24,323
     - 405,887
     - 68.6%
     - `C3 and C4 <chip_flow_sdc.rst>`_
   * - L3
     - 2b0b150
     - lane
     - placed
     - +0.321
     - 0
     - -0.721 / -0.301
     - not run
     - not run
     - 10,279
     - 161,340
     - 72.0%
     - `L3 and C5 <gates_and_supplies.rst>`_
   * - C5
     - 2b0b150
     - chip
     - placed
     - -0.716
     - -2.171
     - -0.690 / -0.281
     - not run
     - not run
     - 24,363
     - 406,114
     - 68.6%
     - `L3 and C5 <gates_and_supplies.rst>`_

   * - L4
     - 718772d
     - lane
     - routed
     - -0.112
     - -0.279
     - +0.040 (fast)
     - 0
     - 0
     - 10,930
     - 178,423
     - 75.9%
     - `L4 <lane_route_1.rst>`_
   * - L5
     - 25c26cc
     - lane
     - routed
     - +0.101
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 11,123
     - 180,879
     - 76.5%
     - `L5 <lane_route_2.rst>`_

   * - C7
     - e6d6421
     - chip
     - routed
     - -1.067
     - -21.67
     - -0.072 (fast)
     - 0
     - 0
     - 30,017
     - 488,749
     - 72.2%
     - `C6, C7 <chip_cts_1.rst>`_, `C7 <chip_route_1.rst>`_
   * - L6
     - 83e22bc
     - lane
     - routed
     - +0.101
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 11,123
     - 180,879
     - 76.5%
     - `L6 <lane_route_2.rst>`_
   * - C8
     - 2fb5ff5
     - chip
     - routed
     - setup passes
     - 0
     - -0.061 (fast)
     - 0
     - 0 (router); DRC not finished
     - see record
     - see record
     - see record
     - `C8 <chip_route_2.rst>`_
   * - C9
     - 3cec672
     - chip
     - routed
     - setup passes but bist output (-2.047, ``spi_miso``)
     - -2.414 (bist output)
     - -0.299 (slow, bist) / passes
     - 0
     - 0 (router); DRC see record
     - 28,615
     - 482,911
     - see record
     - `C9 <chip_route_3.rst>`_
   * - C10
     - fdb03fc
     - chip
     - routed
     - setup passes but bist output (-0.587, ``spi_miso``)
     - -0.855 (bist output)
     - passes / passes
     - 0
     - 0 (router); DRC not run
     - 28,611
     - 483,040
     - see record
     - `C10 <chip_route_3.rst>`_
   * - L7
     - d155887
     - lane
     - routed
     - +0.101
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 11,123
     - 180,879
     - 76.5%
     - `L7 <chip_route_4.rst>`_
   * - C11
     - d155887
     - chip
     - routed
     - not signed off (``spi_miso`` strobe -0.488 at the tree, placement parasitics)
     - see record
     - see record
     - 0
     - 0 (router); DRC see record
     - 28,566
     - 482,057
     - see record
     - `C11 <chip_route_4.rst>`_
   * - C12
     - 03de2fb
     - chip
     - routed
     - +0.266
     - 0
     - +0.001 / -0.033
     - 0
     - 0 (router); 268 area markers in the sign-off's copy of the lanes
     - 28,600
     - 482,687
     - 72.1%
     - `C12 <chip_route_4.rst>`_
   * - C14
     - 37afa94
     - chip
     - routed
     - +0.145
     - 0
     - +0.093 / +0.038
     - 0
     - 0 (router); DRC passes
     - 28,644
     - 482,892
     - 72.1%
     - `C14 <chip_route_5.rst>`_
   * - L8
     - c23edfd
     - lane
     - routed
     - +0.098
     - 0
     - +0.069 (fast)
     - 0
     - 0; DRC passes
     - 11,123
     - 180,879
     - 76.5%
     - `C15 and C16 <chip_route_6.rst>`_
   * - C15
     - c23edfd
     - chip
     - routed
     - +0.483
     - 0
     - -0.101 / +0.068
     - 0
     - 0 (router); stopped during DRC
     - not read
     - not read
     - not read
     - `C15 <chip_route_6.rst>`_
   * - C16
     - ca30b4e
     - chip
     - routed
     - +0.472
     - 0
     - +0.108 / +0.027
     - 0
     - 0 (router); DRC passes
     - 28,665
     - 482,964
     - 72.1%
     - `C16 <chip_route_6.rst>`_
   * - L9
     - 15b6b76
     - lane
     - routed
     - +0.098
     - 0
     - +0.069 (fast)
     - 0
     - 0; DRC passes
     - 11,123
     - 180,879
     - 76.5%
     - `C17 <chip_route_7.rst>`_ (equal to L8)
   * - C17
     - 15b6b76
     - chip
     - routed
     - +0.497
     - 0
     - +0.136 / +0.054
     - 0
     - 0 (router); DRC passes
     - 28,683
     - 483,178
     - 72.1%
     - `C17 <chip_route_7.rst>`_
   * - L10
     - 1b6d226
     - lane
     - routed
     - +0.098
     - 0
     - +0.069 (fast)
     - 0
     - 0; DRC passes
     - 11,123
     - 180,879
     - 76.5%
     - `C19 <chip_route_8.rst>`_ (equal to L9)
   * - C18
     - 1b6d226
     - chip
     - routed
     - +0.497
     - 0
     - +0.136 / +0.054
     - 0
     - 0 (router); DRC passes
     - 28,683
     - 483,178
     - 72.1%
     - `C19 <chip_route_8.rst>`_ (equal to C17)
   * - L11
     - 0c85620
     - lane
     - routed
     - +0.098
     - 0
     - +0.069 (fast)
     - 0
     - 0; DRC passes
     - 11,123
     - 180,879
     - 76.5%
     - `C19 <chip_route_8.rst>`_ (equal to L9)
   * - C19
     - 0c85620
     - chip
     - routed
     - +0.497
     - 0
     - +0.136 / +0.054
     - 0
     - 0 (router); DRC passes
     - 28,683
     - 483,178
     - 72.1%
     - `C19 <chip_route_8.rst>`_ (equal to C17; release)
   * - E1
     - 6aa6901
     - chip, ECO
     - routed
     - passed, figure not kept
     - 0
     - passed, figure not kept
     - 0
     - 0 (router); DRC not run
     - not kept
     - not kept
     - not kept
     - `E1 <eco_1.rst>`_ (fanout over the limit on 19 pins)
   * - E2
     - 98494c1
     - chip, ECO
     - routed
     - +0.348
     - 0
     - +0.125 / +0.060
     - 0
     - 0 (router); DRC passes
     - 29,022
     - 486,898
     - 72.2%
     - `E2 <eco_1.rst>`_ (release 1.1)
   * - L12
     - bf21b70
     - lane
     - routed
     - +0.098
     - 0
     - +0.069 (fast)
     - 0
     - 0; DRC passes
     - 11,123
     - 180,879
     - 76.5%
     - `release 1.1 <release_1_1.rst>`_ (equal to L11; new machine)
   * - C20
     - bf21b70
     - chip
     - routed
     - +0.497
     - 0
     - +0.136 / +0.054
     - 0
     - 0 (router); DRC passes
     - 28,683
     - 483,178
     - 72.1%
     - `release 1.1 <release_1_1.rst>`_ (equal to C19; new machine)
   * - E4
     - bf21b70
     - chip, ECO
     - routed
     - +0.348
     - 0
     - +0.125 / +0.060
     - 0
     - 0 (router); DRC passes
     - 29,022
     - 486,898
     - 72.2%
     - `release 1.1 <release_1_1.rst>`_ (release 1.1 from a fresh clone; figures equal to E2's)
   * - L13
     - 1c09f50
     - lane
     - routed
     - +0.098
     - 0
     - +0.069 (fast)
     - 0
     - 0; DRC passes
     - 11,123
     - 180,879
     - 76.5%
     - `release 1.2 <release_1_2.rst>`_ (equal to L12; new machine)
   * - C21
     - 1c09f50
     - chip
     - routed
     - +0.497
     - 0
     - +0.136 / +0.054
     - 0
     - 0 (router); DRC passes
     - 28,683
     - 483,178
     - 72.1%
     - `release 1.2 <release_1_2.rst>`_ (equal to C20; new machine)
   * - E5
     - 5b2f37f
     - chip, ECO
     - routed
     - as E4
     - 0
     - as E4
     - 0
     - 0 (router); not signed off again
     - 29,022
     - 486,898
     - 72.2%
     - `release 1.2 <release_1_2.rst>`_ (release 1.1, byte-identical to E4)
   * - E6
     - 5b2f37f
     - chip, ECO
     - routed
     - -0.615
     - -0.615
     - passed, figure not kept
     - 0
     - 0 (router); DRC not run
     - not kept
     - not kept
     - not kept
     - `release 1.2 <release_1_2.rst>`_ (first build of release 1.2; setup miss on ``full``)
   * - E7
     - 1b86e65
     - chip, ECO
     - routed
     - +0.223
     - 0
     - +0.083 / +0.051
     - 0
     - 0 (router); DRC passes
     - 29,091
     - 487,455
     - 72.2%
     - `release 1.2 <release_1_2.rst>`_ (release 1.2)
   * - L14
     - 1c23d91
     - lane
     - routed
     - not signed off
     -
     -
     -
     -
     - 11,123
     - 180,879
     - 76.5%
     - `antenna diodes <antenna_diodes.rst>`_ (equal to L13; the layout before the diodes)
   * - C22
     - 1c23d91
     - chip
     - routed
     - not signed off
     -
     -
     -
     - strict antenna check: 6 nets over 200
     -
     -
     -
     - `antenna diodes <antenna_diodes.rst>`_ (equal to C21)
   * - L15
     - not kept
     - lane
     - routed
     - not kept
     - not kept
     - not kept
     - 0
     - strict antenna check: 1 net over 200
     - not kept
     - not kept
     - not kept
     - `antenna diodes <antenna_diodes.rst>`_ (diodes placed by the legalizer)
   * - L16
     - 493f5fe
     - lane
     - routed
     - -0.021
     - -0.021
     - not kept
     - 0
     - 0 (router); strict antenna check clean
     - not kept
     - not kept
     - not kept
     - `antenna diodes <antenna_diodes.rst>`_ (diodes after the repairs only)
   * - L17
     - not kept
     - lane
     - stopped in routing
     -
     -
     -
     -
     -
     -
     -
     -
     - `antenna diodes <antenna_diodes.rst>`_ (rows read twice)
   * - L18
     - bee7310
     - lane
     - routed
     - met, figure not kept
     - 0
     - not kept
     - 0
     - 0 (router); strict antenna check clean; slew fails
     - not kept
     - not kept
     - not kept
     - `antenna diodes <antenna_diodes.rst>`_
   * - L19
     - 64de088
     - lane
     - routed
     - -0.003
     - -0.003
     - not kept
     - 0
     - 0 (router); strict antenna check clean
     - not kept
     - not kept
     - not kept
     - `antenna diodes <antenna_diodes.rst>`_
   * - L20
     - 21cd54f
     - lane
     - routed
     - +0.103
     - 0
     - +0.153 / +0.071
     - 0
     - 0; DRC passes; strict antenna check clean
     - 11,617
     - 183,735
     - 77.1%
     - `antenna diodes <antenna_diodes.rst>`_ (the lane of C23 and E8 to E11)
   * - C23
     - 21cd54f
     - chip
     - routed
     - +0.480
     - 0
     - +0.127 / +0.056
     - 0
     - 0 (router); DRC passes; strict antenna check clean
     - 29,085
     - 485,207
     - 72.1%
     - `antenna diodes <antenna_diodes.rst>`_ (release 1.0 with the diodes; signed off)
   * - E8
     - dc8ae11
     - chip, ECO
     - routed
     - sign-off stopped
     -
     -
     - 0
     - 0 (router); strict antenna check clean
     - not kept
     - not kept
     - not kept
     - `antenna diodes <antenna_diodes.rst>`_ (release 1.1 on C23; new registers on SPI leaves, sign-off fails)
   * - E9
     - dc8ae11
     - chip, ECO
     - routed
     - not checked
     -
     -
     - 0
     - 0 (router)
     - not kept
     - not kept
     - not kept
     - `antenna diodes <antenna_diodes.rst>`_ (release 1.2 on E8)
   * - E10
     - 9d4f1da
     - chip, ECO
     - routed
     - +0.030
     - 0
     - +0.071 / +0.059
     - 0
     - 0 (router); DRC passes; strict antenna check clean
     - 29,469
     - 489,206
     - 72.2%
     - `antenna diodes <antenna_diodes.rst>`_ (release 1.1 on C23; signed off; flat timing misses setup by 0.010)
   * - E11
     - 9d4f1da
     - chip, ECO
     - routed
     - +0.081
     - 0
     - +0.067 / +0.030
     - 0
     - 0 (router); DRC not finished; strict antenna check clean
     - not read
     - not read
     - not read
     - `antenna diodes <antenna_diodes.rst>`_ (release 1.2 on E10; sign-off not finished; flat timing misses hold by 0.013)

Utilization is cells and macros over the core. Runs L1 and C1 also set the
outlines (doc/floorplan.rst).

Records that belong to no single run: the flow's settings and the runs
behind them (`flow history <flow_history.rst>`_), the flow's corners and the
cuts in its SDC (`flow corners <flow_corners.rst>`_), the repeat of detailed
routing (`route repeat <route_repeat.rst>`_) and the post-route repair
trial (`repair trial <route_eco_trial.rst>`_).
