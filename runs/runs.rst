Runs
====

Every run that decided something has a record beside this page: the
partition's sizing, its placement, the top's placement and global route,
the mutant check and the peak workload rate. Slack is
setup at SS in ``func`` with 5% derates and 30 ps of uncertainty; before the
clock tree the clocks are ideal. Hold is the placement estimate at the same
corner. Overflow is the global router's total. No run has reached detailed
routing, so there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - hzm_bank
     - placement
     - -200.8
     - -72,782
     - 39.5
     - 
     - 
     - 3,051
     - ``bank_place.rst``
   * - restructured RTL
     - hzm_bank
     - placement
     - +45.7
     - 0
     - 17.9
     - 
     - 
     - 3,894
     - ``bank_place.rst``
   * - stand-in SDC
     - hzm_top
     - placement
     - -461.9
     - -16,788
     - 13.0
     - 
     - 
     - 7,203
     - ``top_place.rst``
   * - project SDC
     - hzm_top
     - placement
     - -14.8
     - -22.6
     - 16.4
     - 
     - 
     - 7,172
     - ``top_place.rst``
   * - first global route
     - hzm_top
     - global route
     - 
     - 
     - 
     - 8,579
     - 
     - 7,172
     - ``top_groute.rst``
   * - current RTL and flow
     - hzm_top
     - placement
     - -1.4
     - -4.0
     - 15.5
     - 
     - 
     - 7,088
     - ``top_place.rst``
   * - current RTL and flow
     - hzm_top
     - global route
     - 
     - 
     - 
     - 7,878
     - 
     - 7,088
     - ``top_groute.rst``

Placed slack by mode
--------------------

``make modes-bank modes-top`` reads each placed database once for every
sign-off mode, with that mode's SDC, at SS with ideal clocks. These are the
figures for the build of commit 2eb0dfa. Hold at FF was not run.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``hzm_bank`` ``func``
     - +45.7
     - 0
     - 17.9
   * - ``hzm_bank`` ``shift``
     - +9,055.0
     - 0
     - 25.8
   * - ``hzm_top`` ``func``
     - -1.4
     - -4.0
     - 15.5
   * - ``hzm_top`` ``bank_off``
     - -1.4
     - -4.0
     - 15.5
   * - ``hzm_top`` ``shift``
     - +885.6
     - 0
     - 15.5
