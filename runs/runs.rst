Runs
====

Each row is one run of the flow that decided something. The records beside
this table give the paths, the diagnosis and the fix. WNS and TNS are setup
figures at the SS corner in the func mode; hold is the worst hold slack at the
FF corner once a clock tree exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilisation
   * - `place_01 <place_01.rst>`_
     - 9dcf637
     - global and detailed placement
     - -126.7
     - -8051
     - not timed
     - 0.099 (placement density)
     - not routed
     - 9,574
     - 50.8%
   * - `place_02 <place_02.rst>`_
     - 5b4887d
     - placement with repair
     - -18.3
     - -100
     - not timed
     - not routed
     - not routed
     - 7,657 (synthesis)
     - 51.6%
   * - `route_01 <route_01.rst>`_
     - 5b4887d, flow before ca9d30b
     - routed, GDS, whole sign-off
     - +6.9 (flow), +27.7 (sign-off)
     - 0
     - +8.1 (flow), +7.3 (sign-off)
     - 0
     - 0
     - 10,848
     - 52.5%
   * - `route_02 <route_02.rst>`_
     - 5b4887d, flow ca9d30b
     - routed, GDS, whole sign-off: PASS
     - +41.5 (flow), +48.3 (sign-off)
     - 0
     - +4.8 (flow), +8.2 (sign-off)
     - 0
     - 0
     - 10,872
     - 52.6%
   * - `route_03 <route_03.rst>`_
     - cascade budgets on top of the route_02 commit
     - routed, GDS, two-slice check
     - +26.5 (flow)
     - 0
     - +7.8 (flow)
     - 0
     - 0
     - 10,838
     - 52.5%
