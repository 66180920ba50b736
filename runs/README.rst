Runs
====

Each run is named by its date and what it tried. Figures are at the slow corner (1.08 V, 125 C) with 5% OCV derates and 0.3 ns of setup uncertainty, from the flow's own timing report, with ideal clocks before the tree. Area is standard-cell area without the macros.

``signoff.csv`` holds the figures of the last whole sign-off run with ``--record`` of each configuration: for ``pulse_compressor`` release 1.2's sign-off run, and for ``pulse_compressor_1_1`` run 6 of ``2026-12-22-eco-1.1-timing.rst``. Release 1.0's release run (``2026-12-21-release-1.0.rst``) compared its figures with the record of that time, and all 19 items of that comparison passed. It is generated: ``signoff run signoff/pulse_compressor.toml --record`` writes it, and ``make signoff`` runs that command. Its ``pulse_compressor`` rows now come from the sign-off run of commit 3f7899b (``2026-12-23-release-1.2-signoff.rst``), the first whole run of release 1.2 to pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `2026-12-20 first placement <2026-12-20-first-placement.rst>`_
     - d9a88fe
     - placement
     - -0.022
     - -0.022
     - -0.662
     - not routed
     - not routed
     - 1,097,950
   * - `2026-12-20 placement with scan <2026-12-20-placement-with-scan.rst>`_
     - 7ef4105
     - placement
     - +0.134
     - 0.000
     - -0.641
     - not routed
     - not routed
     - 1,112,750
   * - `2026-12-20 clock tree <2026-12-20-clock-tree.rst>`_
     - b427ad4
     - clock tree
     - -0.010
     - -0.010
     - +0.041 (fast)
     - not routed
     - not routed
     - not measured
   * - `2026-12-20 routing <2026-12-20-routing.rst>`_
     - b427ad4
     - global route (0.65 on Metal2)
     - not reached
     - not reached
     - not reached
     - overflow after 68 rounds
     - not routed
     - not measured
   * - `2026-12-20 routing <2026-12-20-routing.rst>`_
     - 6c7ca50
     - detailed route
     - -0.685 at global route
     - -9.673
     - +0.032 (fast)
     - 0
     - 26,450 after the first pass, 2,128 after the fifth
     - not measured
   * - `2026-12-20 delay-line channels <2026-12-20-delay-line-channels.rst>`_
     - d43fffc
     - detailed route
     - -1.055 (nominal RC), -1.713 (1.12 RC)
     - -10.004 (nominal RC)
     - +0.004 (fast)
     - 0
     - 0
     - 1,112,269 at placement
   * - `2026-12-21 first sign-off <2026-12-21-first-signoff.rst>`_
     - d43fffc
     - whole sign-off run, before the ECO
     - -1.7115
     - -33.71
     - -0.006 (fast)
     - 0
     - 806 (DRC deck)
     - not read
   * - `2026-12-21 timing ECO <2026-12-21-timing-eco.rst>`_
     - 53f1c41, ECO of be09558
     - timing ECO, one round
     - -0.765 (1.12 RC)
     - -2.557
     - +0.026 (fast)
     - 0
     - 0 router markers
     - not read
   * - `2026-12-21 final sign-off <2026-12-21-final-signoff.rst>`_
     - 53f1c41, ECO of be09558
     - whole sign-off run
     - -0.745
     - -2.458
     - met
     - 0
     - see the record
     - not read
   * - `2026-12-21 ECO: open trunk nets and buffers <2026-12-21-eco-opens-and-buffers.rst>`_
     - 53cc882 to the routed database, ECO with ``ECO_BUFFERS=none``
     - timing ECO, one round
     - -0.755 (1.12 RC)
     - -2.761
     - +0.033 (fast)
     - 0
     - 0 router markers, 0 open nets
     - not read
   * - `2026-12-21 second final sign-off <2026-12-21-final-signoff-2.rst>`_
     - the same database
     - whole sign-off run, SIGNOFF OPEN
     - -0.736
     - -2.658
     - +0.038 (fast)
     - 0
     - pass (main, front-end and well tables)
     - 1,187,830
   * - `2026-12-21 third final sign-off <2026-12-21-final-signoff-3.rst>`_
     - 2603a61
     - whole sign-off run, SIGNOFF PASS
     - +0.008
     - 0
     - +0.038 (fast)
     - 0
     - pass (main, front-end and well tables)
     - 1,190,929
   * - `2026-12-21 delay-line loop and clock groups <2026-12-21-delay-line-loop-and-clock-groups.rst>`_, ``x1``
     - d7f256b, core sized from the netlist
     - global route
     - -0.330 before repair, +0.066 after
     - not read
     - met after repair
     - 0
     - not routed
     - not read
   * - `2026-12-21 delay-line loop and clock groups <2026-12-21-delay-line-loop-and-clock-groups.rst>`_, ``x2``
     - d7f256b
     - global route
     - -0.105 before repair, +0.265 after
     - -0.181 before repair
     - met after repair
     - 0
     - not routed
     - not read
   * - `2026-12-21 clean sign-off runs <2026-12-21-clean-signoff.rst>`_, first build
     - 6da56de, ``make release`` from a clean checkout, then ``make signoff-checks``
     - whole sign-off run, SIGNOFF FAIL (electrical: one macro output at 70.46 fF against 64)
     - +0.294
     - 0
     - +0.008 (fast, ``shift``)
     - 0
     - pass (main, front-end and well tables)
     - 1,194,011
   * - `2026-12-21 clean sign-off runs <2026-12-21-clean-signoff.rst>`_, second build
     - 0a05618, ``make signoff`` from a clean checkout
     - whole sign-off run, SIGNOFF PASS
     - +0.294
     - 0
     - +0.008 (fast, ``shift``)
     - 0
     - pass (main, front-end and well tables)
     - 1,194,026
   * - `2026-12-21 release 1.0 <2026-12-21-release-1.0.rst>`_
     - 4950d56, ``make release`` from a clean checkout
     - whole sign-off run with ``--release``, SIGNOFF PASS, record compared, views check passes
     - +0.294
     - 0
     - +0.008 (fast, ``shift``)
     - 0
     - pass (main, front-end and well tables)
     - 1,194,026
   * - `2026-12-22 release 1.1 ECO <2026-12-22-eco-1.1.rst>`_
     - a535db5, ``make eco-layout`` on 1.0's rebuilt database
     - functional ECO routed, sign-off run SIGNOFF FAIL (slack, electrical, parasitics, power, ir, frozen, goals)
     - -1.881
     - -76.52
     - -0.0035 (fast, ``shift``)
     - 0
     - pass (main, front-end and well tables)
     - 1,201,412
   * - `2026-12-22 release 1.1 ECO timing <2026-12-22-eco-1.1-timing.rst>`_, run 1
     - 66c4402, ``make eco-layout`` on 1.0 rebuilt on a new machine
     - functional ECO routed and extracted
     - -0.530
     - -1.985
     - +0.027 (fast)
     - 0
     - 0 router markers, 0 open nets
     - not read
   * - `2026-12-22 release 1.1 ECO timing <2026-12-22-eco-1.1-timing.rst>`_, run 3
     - new nets on placement estimates, sizing only, new nets over 250 um buffered
     - functional ECO routed and extracted
     - -0.213
     - -0.296
     - +0.031 (fast)
     - 0
     - 0 router markers, 0 open nets
     - not read
   * - `2026-12-22 release 1.1 ECO timing <2026-12-22-eco-1.1-timing.rst>`_, post-route stage
     - 1544ed2, ``make eco-signoff-checks``
     - whole sign-off run, SIGNOFF FAIL (stale pending rows, fanout 9 on three start buffers, 4,625 nets routed again against 3,000)
     - +0.218
     - 0
     - +0.008 (fast, ``shift``)
     - 0
     - pass (main, front-end and well tables)
     - 1,203,098
   * - `2026-12-22 release 1.1 ECO timing <2026-12-22-eco-1.1-timing.rst>`_, run 5
     - 7fa0717, ``make eco-signoff-checks`` in a second checkout
     - whole sign-off run, SIGNOFF FAIL (fanout 9 on one start register)
     - +0.167
     - 0
     - +0.010 (fast, ``shift``)
     - 0
     - pass (main, front-end and well tables)
     - 1,203,118
   * - `2026-12-22 release 1.1 ECO timing <2026-12-22-eco-1.1-timing.rst>`_, run 6
     - 821a779, ``make eco-signoff-checks``
     - whole sign-off run, SIGNOFF PASS, own checks and views check pass (not the release run)
     - +0.099
     - 0
     - +0.009 (fast, ``shift``)
     - 0
     - pass (main, front-end and well tables)
     - 1,203,032
   * - `2026-12-23 release 1.2 layout <2026-12-23-release-1.2-layout.rst>`_
     - 7a4a5b7, ``make gds views``
     - routed with 57 markers; timing ECO's incremental route at 22 markers, not finished
     - +0.689 (routed, slow extraction)
     - 0
     - -0.016 (fast, routed, before the ECO's repair)
     - 0
     - 57 router markers, sign-off DRC not run
     - 1,122,607 (placement)
   * - `2026-12-23 release 1.2 sign-off, first run <2026-12-23-release-1.2-signoff.rst>`_
     - 4dbab39, ``make signoff``
     - sign-off, SIGNOFF FAIL (hold in ``shift`` at fast, IR feed points)
     - +0.231
     - 0
     - -0.017 (fast, ``shift``)
     - 0
     - pass (main, front-end and well tables), 0 router markers
     - 1,202,954
   * - `2026-12-23 release 1.2 sign-off, second run <2026-12-23-release-1.2-signoff.rst>`_
     - 3f7899b, ``make signoff``
     - sign-off, SIGNOFF PASS
     - +0.231
     - 0
     - +0.0075 (fast)
     - 0
     - pass (main, front-end and well tables), 0 router markers
     - 1,202,969
