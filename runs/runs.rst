Runs
====

Every run that decided something, in order. Timing is setup at the SS corner with ideal clocks, 33 ps uncertainty and 5% derates, from the flow's own report of that stage. Hold, overflow and DRC are not reached before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the inputs
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (µm²)
     - record
   * - first synthesis, ``FREE_TAGS`` 160
     - RTL of b7d572f, synthesis settings of the first flow draft
     - synthesis
     - not timed
     - not timed
     - not reached
     - not reached
     - not reached
     - 53,498
     - 9,484
     - Sizing the free lists
   * - timing-driven placement, ``FREE_TAGS`` 128
     - RTL of 8111afc, flow scripts as drafted in that hour
     - global placement, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 71,780 synthesized
     - 13,240 with macros
     - First placement at size
   * - placement without timing-driven mode, ``FREE_TAGS`` 128
     - RTL of 8111afc, flow scripts as drafted in that hour
     - detailed placement
     - -448
     - -74.2
     - not reached
     - not reached
     - not reached
     - 76,721 placed
     - 10,647 standard cells, 3,929 macros
     - First placement at size
   * - placement after the staging cycle, first revision
     - an uncommitted revision before 8bcdddf, flow scripts as drafted in that hour
     - detailed placement
     - -352 in the front end
     - not recorded
     - not reached
     - not reached
     - not reached
     - 76,345 synthesized
     - 13,727 with macros
     - Merge loop
   * - placement of the committed fix
     - cd675ab, fresh clone, the CI flow continued by ``make place``
     - detailed placement
     - -54.8
     - -0.21
     - not reached
     - not reached
     - not reached
     - 76,210 synthesized, 75,744 after global placement
     - 10,689 standard cells, 3,929 macros
     - Merge loop
