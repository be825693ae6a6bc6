Runs
====

Every layout run that decided something, at both levels. Setup is the worst
over the func, shift and capture modes at SS, hold the worst over the modes
at FF, both in ps. Overflow is the global router's at the end of its stage,
DRC the detailed router's violations. Each row names its record, which gives
the paths or report lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, RTL commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - L1
     - lane, 2b07c3f
     - placed, outline from the synthesized area
     - +58.2
     - 0
     - -35.0 (ideal clock)
     - not run
     - not run
     - 60.5% utilization
     - ``lane-runs`` (the floorplan check refused it)
   * - L2
     - lane, 9d66b6b
     - placed, outline sized for 54% as placed
     - +40.1
     - 0
     - -48.8 (ideal clock)
     - not run
     - not run
     - 4,697 um2
     - ``lane-runs``
   * - L3
     - lane, 9d66b6b
     - clock tree and repair
     - +33.1
     - 0
     - +6.6
     - not run
     - not run
     - 5,003 um2
     - ``lane-clock-tree``
   * - L4
     - lane, 9d66b6b
     - routed, GDS, four sign-off runs
     - +84.7
     - 0
     - +6.7
     - 0
     - 0
     - 5,092 um2
     - ``lane-first-signoff``
   * - L5
     - lane, 0571181 (one register per entry)
     - routed, GDS, views, sign-off
     - +24.5
     - 0
     - +8.0
     - 1 track
     - 0
     - 5,051 um2
     - ``lane-rebuild``
   * - T1
     - top, 9e853a4
     - placed
     - +95.3
     - 0
     - +27.7 (ideal clock)
     - not run
     - not run
     - 4,073 um2
     - ``top-clock-tree``
   * - T2
     - top, 615f20d
     - clock tree and repair
     - +8.6
     - 0
     - +8.9
     - not run
     - not run
     - see record
     - ``top-clock-tree``
   * - T3
     - top, 615f20d, lanes of L4
     - routed, extracted, GDS
     - +42.8
     - 0
     - +2.1
     - 3 tracks
     - 0
     - 4,695 um2 (35,729 cells)
     - ``top-clock-tree``
   * - L6
     - lane, ad3f873 (RTL of 0571181)
     - L5 rebuilt from an empty folder on a new machine, views, sign-off
     - +25.4 (flow)
     - 0
     - +8.8 (flow)
     - 0
     - 0
     - 5,092 um2
     - ``top-second-pass``
   * - T4
     - top, 9453270, lanes of L6
     - routed, not extracted
     - +9.2 (global route)
     - 0
     - -4.1 (global route)
     - 19 before detailed route
     - 23 (15 shorts on M7)
     - 4,389 um2 (33,704 cells)
     - ``top-second-pass``
   * - T5
     - top, f54dca0, lanes of L6
     - routed, repair stage, GDS, sign-off
     - +34.2
     - 0
     - +7.2 (flow), -4.2 (sign-off)
     - 1 track
     - 0
     - 4,412 um2 (33,724 cells)
     - ``top-second-pass``
   * - T6
     - top, d613fdb, lanes of L6
     - routed, repair stage, GDS, sign-off
     - +29.0
     - 0
     - +10.7
     - 2 tracks
     - 0
     - 4,385 um2 (33,741 cells)
     - ``top-second-pass``
   * - L7
     - lane, 2fdf4d7, clean checkout
     - routed, GDS, views, whole sign-off: SIGNOFF PASS
     - +24.5
     - 0
     - +8.0
     - 0
     - 0
     - 5,051 um2
     - ``release-signoff``
   * - T7
     - top, 2fdf4d7, clean checkout, lanes of L7
     - routed, repair stage, GDS, whole sign-off
     - +31.2
     - 0
     - +6.4
     - 1 track
     - 0
     - 4,326 um2 (33,447 cells)
     - ``release-signoff``
   * - T8
     - top, bf3b93b, lanes of L7 with views from the open extractor
     - routed, repair stage
     - +47.8
     - 0
     - -8.8
     - 1 track
     - 0
     - not kept
     - ``top-third-pass``
   * - T9
     - top, ab1788a, as T8, writeback hold repaired at global route with 20 ps in hand
     - routed, repair stage
     - +46.2
     - 0
     - -9.5
     - not kept
     - 0
     - not kept
     - ``top-third-pass``
   * - T10
     - top, 1b99b39, as T9 with 45 ps in hand
     - routed
     - +45.6
     - 0
     - -8.6
     - not kept
     - 0
     - not kept
     - ``top-third-pass``
   * - T11
     - top, as T10, lane inputs padded in the repair stage
     - routed, repair stage
     - -10.9
     - -17.9
     - +7.8
     - not kept
     - 0
     - not kept
     - ``top-third-pass``
   * - T12
     - top, as T11, padding held to each pin's setup
     - routed, repair stage, flat timing
     - +9.1 (flat -34.5)
     - 0
     - +7.8
     - not kept
     - 0
     - not kept
     - ``top-third-pass``
   * - T13
     - top, 8fa9a85, T7's stages and the L7 views, open extractor in the repair stage
     - routed, repair stage, flat timing
     - +32.9 (flat +2.7)
     - 0
     - +7.0 (flat +8.0)
     - 1 track
     - 0
     - 4,326 um2 (33,448 cells)
     - ``top-third-pass``
   * - L8
     - lane, 4459db0 with a -20 ps writeback hold budget (not kept)
     - routed, views, repair of T14
     - +46.7
     - 0
     - +8.5
     - 0
     - 0
     - 2,595 hold buffers
     - ``top-fourth-pass``
   * - T14
     - top, 4459db0, lanes of L8, balance step on the routed top
     - routed, repair stage, flat timing
     - +7.8 (flat +5.6)
     - 0
     - +1.1 (flat +8.5)
     - not kept
     - 0
     - not kept
     - ``top-fourth-pass``
   * - T15
     - top, 4459db0, rebuilt on the L7 lanes' views from the open extractor, balance step
     - routed, repair stage, flat timing
     - +0.9 (flat -0.6)
     - 0
     - +7.7 (flat +7.7)
     - not kept
     - 0
     - not kept
     - ``top-fourth-pass``
   * - T13b
     - top, T13's layout stages, balance step and the open extractor's lane views
     - routed, repair stage, flat timing
     - +4.4 (flat -0.1)
     - 0
     - +13.3 (flat +8.0)
     - not kept
     - 0
     - not kept
     - ``top-fourth-pass``
   * - L9
     - lane, 9947c95, clean checkout, L7's layout with SPEF and views from the open extractor
     - routed, GDS, views, whole sign-off: SIGNOFF PASS
     - +24.5
     - 0
     - +8.0
     - 0
     - 0
     - 5,051 um2
     - ``release-1.1``
   * - T16
     - top, 9947c95, clean checkout, as T13b with SLVT port buffers on late writeback pins
     - routed, repair stage, GDS, whole sign-off: SIGNOFF OPEN (placement)
     - +12.5 (flat +10.1)
     - 0
     - +13.3 (flat +8.0)
     - 1 track
     - 0
     - 4,337 um2 (33,588 cells)
     - ``top-fourth-pass``, ``release-1.1``
   * - ECO1
     - top, f564c9e: 9947c95 with ``eco/rtl.patch``, on T16's final database
     - 15 cells added, 11 swept, 27 nets routed with the rest held, fill,
       GDS, whole sign-off: SIGNOFF OPEN (placement)
     - +12.7 (flat +10.0)
     - 0
     - +13.3 (flat +8.0)
     - not run (27 nets)
     - 0
     - 4,338 um2 (33,592 cells)
     - ``eco1``
   * - ECO2 lane patch
     - lane, release 1.3's lane RTL on L9's final database
     - 915 cells added, 716 swept, 7,667 nets routed, final stage
     - -320.0 (sts_error)
     - not kept
     - +5.3
     - not run
     - 0
     - not kept
     - ``eco2``
   * - ECO2 top patch
     - top, release 1.3's top RTL on ECO 1's final database, L10 lanes
     - 1,076 cells added with the repair's, 62 swept, routed, final stage
     - -887.8
     - -98,441.5
     - -12.1
     - not run
     - 0
     - not kept
     - ``eco2``
   * - L10
     - lane, release 1.3 (eco/eco2 on f564c9e), laid out again by the lane's flow
     - routed, GDS, views, whole sign-off: SIGNOFF PASS
     - +45.6
     - 0
     - +6.2
     - 0
     - 0
     - 8,008 um2 design area
     - ``eco2``
   * - T17
     - top, release 1.3, laid out again by the top's flow with the L10 lanes
     - routed, repair stage, GDS, whole sign-off: SIGNOFF FAIL (placement,
       levels), flat insertion 607.7 ps over 595
     - +24.3 (flat +26.5)
     - 0
     - +6.8 (flat +6.8)
     - not kept
     - 0
     - 4,567 um2 (35,401 cells)
     - ``eco2``
   * - T18
     - top, release 1.3, as T17 with the clock trunk at 0.16 um and SLVT
       buffers on lane inputs under 5 ps of setup
     - routed, repair stage, GDS, whole sign-off: SIGNOFF OPEN (placement);
       ``--release``: SIGNOFF FAIL (placement)
     - +9.4 (flat +25.5)
     - 0
     - +10.8 (flat +7.6)
     - 1 track
     - 0
     - 4,402 um2 (33,444 cells)
     - ``eco2``

The figures of L1 to L4 come from the stage reports of ``make lane-place``,
``make lane-cts`` and ``make lane-final``, and from the sign-off runs that
``lane-first-signoff`` quotes. T1 to T3 come from ``make top-place``,
``make top-cts`` and ``make top-gds``, whose stage summaries (worst over the
modes, extracted after routing) are in ``build/vrf/reports``. L5 is the same flow from a clean build folder
after the lane's buffers, collectors and queues became one register per
entry. L6 is L5 again from an empty folder, and T4 to T6 come from
``make top-gds`` on it, T5 and T6 with the repair stage on the routed top.
L7 and T7 come from ``make signoff`` on a clean checkout, and their setup
and hold are sign-off's. Two later clean checkouts (82dfb22, and 82b380d
for the release) built them again with equal figures. T8 to T13 come from
``make top-final`` in one build folder, their setup and hold from the
repair stage's final report on the open extractor's SPEF, which matches
sign-off's, and the flat figures from ``make flat-timing``. The cell area
and overflow of T8 to T12 were not kept. L8, T14, T15 and T13b come from
``make top-final`` and ``make flat-timing`` in one build folder, on the
same reports. L9 and T16 come from ``make signoff`` on a clean checkout, and
their setup and hold are sign-off's; T16 was first built the same way in the
working build, with equal final DEFs. ECO1 comes from ``make signoff`` on a
clean checkout, which builds L9 and T16 and then ECO 1 on T16, and its setup
and hold are sign-off's. The ECO2 rows, L10 and T17 come from the stage
reports of ``make eco2`` and ``make eco2-top-patch`` in one build folder.
The patches' setup and hold are their final stages', L10's and T17's
sign-off's, and the flat figures come from ``make flat-timing`` in the tree
of links. T18 comes from ``make signoff`` on a clean clone (record ``eco2``,
"Release run"), and its setup and hold are sign-off's; its overflow is its
global route stage's.
``signoff.csv`` holds the recorded figures of the sign-off runs.
