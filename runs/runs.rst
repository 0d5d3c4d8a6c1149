=========
Run table
=========

Each run that decided something is listed in the following table, with its
record. Timing figures are at SS; a dash marks a figure that the run does not
produce.

The RTL was frozen at commit 7255b01, together with the core outline of
155.52 x 203.04 um (``core_outline`` in ``flow/settings.tcl``). After the
freeze an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason. Runs R8 to R15 are made from
the frozen RTL. Commit beef2a4 changed the row count increment for the reason
that R15's worst path gave, with function and lag unchanged, and R16 is made
from it.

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
     - Size
     - Record
   * - R1
     - 0183979
     - bench on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - r01_bench.rst
   * - R2
     - 0183979, f7dff25
     - mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - r02_mutants.rst
   * - R3
     - 2348df2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 78,114 cells
     - r03_first_synthesis.rst
   * - R4
     - 97f6591
     - placement
     - +2.4
     - 0
     - not run
     - 0.195 (GPL)
     - -
     - 80,618 cells, 49.4%
     - r04_placement.rst
   * - R5
     - 2348df2, then the grid commit
     - grid, drop estimate 19.0 mV (27.0 mV before)
     - -
     - -
     - -
     - -
     - -
     - -
     - r05_floorplan_drop.rst
   * - R6
     - 97f6591
     - early sign-off on R4's trial placement
     - -
     - -
     - -
     - -
     - -
     - -
     - r06_early.rst
   * - R7
     - e920afc
     - placement on the R5 grid
     - +1.0
     - 0
     - not run
     - 0.0999 (GPL)
     - -
     - 80,667 cells, 49.4%
     - r07_grid_placement.rst
   * - R8
     - 7255b01 (RTL), ff9d9a7 (flow)
     - detailed routing, stopped after three passes
     - -11.3 (global route)
     - -84.2
     - +4.7 (FF)
     - 0 (GRT)
     - 33,644 (router)
     - 88,267 cells, 51.7%
     - r08_first_full_pass.rst
   * - R9
     - b3cbbf5
     - detailed routing, narrow rail via stacks, drop estimate 19.57 mV
     - -34.2 (routed, extracted)
     - -804.0
     - +3.3 (FF)
     - 0 (GRT)
     - 0 (router)
     - 88,408 cells, 51.7%
     - r09_rail_vias.rst
   * - R10
     - fafbb77 and later (flow after routing)
     - ECO, GDS, views, two full sign-off runs
     - +18.9 (sign-off)
     - 0
     - +4.0 (FF, func)
     - 0 (GRT)
     - 0 (sign-off)
     - 88,408 cells, 51.7%
     - r10_signoff.rst
   * - R11
     - 93c6205 (flow), RTL 7255b01
     - clock tree by gated branch, chains by leaf net, hold by class, route, ECO
     - +10.9 (final stage, extracted)
     - 0
     - +3.9 (FF)
     - 0 (GRT)
     - 20 (ECO reroute)
     - 84,600 cells, 51.1%
     - r11_closure.rst
   * - R12
     - 1fe150e (ECO), on R11's route
     - ECO with marker reroute, slew sizing and 10 ps hold margin, and final stage, run by hand; no GDS or sign-off
     - +10.7 (final stage, extracted)
     - 0
     - +5.0 (FF)
     - -
     - 0 (ECO reroute, two attempts)
     - 85,117 cells, 51.2%
     - r11_closure.rst, section 7

   * - R13b
     - fe0ca91, RTL 7255b01
     - synthesis to the tree stage without repeater sizing, for comparison; stopped there
     - -0.5 (tree stage)
     - -0.5
     - +2.9 (FF)
     - -
     - -
     - 84,094 cells, 51.0%
     - r13_closure.rst, section 1
   * - R13
     - 2c5c1a2 (to global route), 5f834e5 (ECO), ca7df50 (final, views), RTL 7255b01
     - synthesis to sign-off from an empty build folder: repeaters sized at placement, stray sinks, early leaves delayed in the ECO
     - +12.4 (sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - 0 (GRT)
     - 0 (sign-off)
     - 86,463 cells, 51.9%
     - r13_closure.rst
   * - R14a
     - 574f819, 8000e2f, 1784b37, baf589e (ECO), RTL 7255b01
     - first release attempt from a clean clone; its ECO reroute was killed out of memory three times, then rerouted by calling the reroute script on the same build; its sign-off failed on the VDD drop (3.05%)
     - +17.9 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0 (GRT)
     - 0 (sign-off)
     - 86,535 cells, 51.9%
     - r14_release.rst, section 1
   * - R14
     - 1784b37, moved to baf589e before the ECO, RTL 7255b01
     - release run, ``make signoff`` from a clean clone with an empty build folder; SIGNOFF FAIL on the VDD drop only
     - +24.0 (sign-off)
     - 0
     - +6.2 (FF, sign-off)
     - 0 (GRT)
     - 0 (sign-off)
     - 86,536 cells, 51.9%
     - r14_release.rst
   * - R15
     - c3877dd, RTL 7255b01
     - release run, ``make signoff`` from a clean clone with an empty build folder at one commit, with denser M5 straps and the gate buffers set apart; SIGNOFF PASS, released as 1.0
     - +0.6 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0 (GRT)
     - 0 (sign-off)
     - 86,518 cells, 51.9%
     - r15_release.rst
   * - R16a, R16b
     - 1a83cad through the ECO, d0b947b from the hold swap stage on, RTL beef2a4
     - two builds of the 1.1 candidate side by side from clean clones; byte-identical databases; SIGNOFF FAIL on clock slew at TT only (70.6 ps on 15 pins)
     - +19.3 (sign-off; flow +14.5)
     - 0
     - +6.1 (FF, sign-off)
     - 0 (GRT)
     - 0 (sign-off)
     - 86,524 cells, 51.9%
     - r16_release.rst
   * - R17a, R17b
     - 60e4227 from the clock fix stage on, earlier stages from R16a and R16b
     - the clock fix stage in both build folders side by side; byte-identical databases; SIGNOFF PASS, released as 1.1
     - +19.7 (sign-off; flow +14.5)
     - 0
     - +6.1 (FF, sign-off)
     - 0 (GRT)
     - 0 (sign-off)
     - 86,525 cells, 51.9%
     - r17_release.rst
   * - R18
     - 3ee8e93
     - queue model only: sustained rate over 64 key seeds at every burst length, and one partition alone from 64 to 124
     - -
     - -
     - -
     - -
     - -
     - -
     - r18_rate_sweep.rst
