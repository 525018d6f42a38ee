.. ============================================================================
.. README.rst  Table of implementation runs
.. ============================================================================

=========================
Pibgorn-D2D Run Table
=========================

Table 1 lists the runs that decided something, in order, with the record
that describes each. Setup and hold are worst slacks at SS (hold also at
FF). Figures from placement use ideal clocks and estimated parasitics.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS SS
     - TNS SS
     - Hold SS / FF
     - Overflow
     - DRC
     - Area or cells
   * - synth_cells
     - d2d_module
     - synthesis, depths 4 to 6
     - met (synthesis estimate)
     - 0
     - not judged
     - n/a
     - n/a
     - 17,390 / 18,180 / 18,005 cells
   * - module_place_first (long CRC)
     - d2d_module
     - detailed placement
     - -690 ps
     - -20,208 ps
     - ideal clocks
     - n/a
     - n/a
     - 20,216 cells, 52.0%
   * - module_place_first (CRC rebuilt)
     - d2d_module
     - detailed placement
     - +77.7 ps
     - 0
     - ideal clocks
     - n/a
     - n/a
     - 19,949 cells, 51.4%
   * - module_cts_first
     - d2d_module
     - clock tree and repair
     - +12.5 ps
     - 0
     - +28.5 / +10.0 ps
     - n/a
     - n/a
     - 55%
   * - module_route_first
     - d2d_module
     - final, extracted
     - +41.6 ps
     - 0
     - +25.4 / +8.2 ps
     - 0
     - 0
     - 21,518 cells, 55%
   * - signoff_module_first
     - d2d_module
     - sign-off, all but function group
     - +44.5 ps
     - 0
     - +31.3 / +7.7 ps
     - 0
     - 0
     - 9,821 um2 die, 21,514 cells
   * - top_place_first
     - pibgorn_d2d
     - detailed placement
     - -253 ps
     - -4,720 ps
     - ideal clocks
     - n/a
     - n/a
     - 26,283 cells (older top RTL)
   * - top_place_lanes
     - pibgorn_d2d
     - detailed placement
     - +47.7 ps
     - 0
     - ideal clocks
     - n/a
     - n/a
     - 26,492 cells, 689.7 x 137.7 um
   * - signoff_module_full1
     - d2d_module
     - whole sign-off run
     - +36.9 ps
     - 0
     - +30.6 / +8.2 ps
     - 0
     - 0
     - 21,884 cells, IR 0.458%
   * - top_route_first
     - pibgorn_d2d
     - global route, stopped
     - +10.6 ps (repair)
     - 0
     - +27.2 / +0.5 ps
     - 20,559 tracks
     - n/a
     - 34,300 cells
   * - top_route_m6_free (scratch module)
     - pibgorn_d2d
     - final, extracted
     - -77.6 ps
     - -1,266 ps
     - +12.4 / -5.4 ps
     - 0
     - 0
     - 35,624 cells
   * - top_route_centre_gates
     - pibgorn_d2d
     - global route, stopped
     - -507 ps
     - n/a
     - -197 / -181 ps
     - 44,107
     - n/a
     - 26,455 cells placed
   * - top_route_r10
     - pibgorn_d2d
     - final, extracted
     - +3.8 ps
     - 0
     - +20.3 / -1.7 ps
     - 13 tracks (global), 0 after routing
     - 0
     - first routed top
   * - top_route_r10 (first whole top sign-off)
     - pibgorn_d2d
     - whole sign-off run
     - +22.0 ps
     - 0
     - -2.4 ps (FF)
     - 0
     - 1 (M7.W.2)
     - IR 27.5% VSS, 306 mW
   * - top_route_r10 (port buffer trials)
     - pibgorn_d2d
     - global route or repair, stopped
     - -340 to -153 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - legalization failed
   * - signoff_full2
     - d2d_module
     - whole sign-off run, PASS
     - +27.9 ps
     - 0
     - +34.2 / +7.6 ps
     - 0
     - 0
     - 9,821 um2 die, 22,392 cells
   * - signoff_full2
     - pibgorn_d2d
     - whole sign-off run, OPEN
     - +6.3 ps
     - 0
     - +26.9 / +1.5 ps
     - 27 tracks (global), 0 after routing
     - 0
     - 94,977 um2 die, 34,004 cells
   * - flow_signoff_timing
     - pibgorn_d2d
     - timing of the routed top of signoff_full2, one corner a session
     - +10.1 ps (flow), +6.3 ps (sign-off)
     - 0
     - +25.5 / +2.3 ps (flow), +26.9 / +1.5 ps (sign-off)
     - n/a
     - n/a
     - port reference read before the parasitics; extraction engines
   * - top_route_r11 (port buffer trials)
     - pibgorn_d2d
     - repair, global route or clock tree, stopped
     - -1,338 to -6.0 ps
     - n/a
     - n/a
     - overflow up to 862 tracks, 370% at a channel
     - n/a
     - legalization failed or channels congested
   * - top_route_r11 (closing layout)
     - pibgorn_d2d
     - routed, final timing
     - +15.5 ps
     - 0
     - +25.7 / +8.5 ps
     - 11 tracks (global), 0 after routing
     - 0
     - 45,056 cells, 6,333.0 um2
   * - signoff_full3
     - d2d_module
     - whole sign-off run, PASS
     - +39.7 ps
     - 0
     - +25.7 / +5.7 ps
     - 0
     - 0
     - 9,821 um2 die, 22,477 cells
   * - signoff_full3
     - pibgorn_d2d
     - whole sign-off run, OPEN (tool)
     - +22.6 ps
     - 0
     - +25.0 / +7.5 ps
     - 11 tracks (global), 0 after routing
     - 0
     - 94,977 um2 die, 45,056 cells
   * - release_v1
     - both levels
     - make signoff from a clean checkout, release runs
     - +39.7 / +22.6 ps
     - 0
     - +5.7 / +7.5 ps (FF)
     - as signoff_full3
     - 0
     - layouts identical to signoff_full3
   * - top_floorplan_rows (trials 1 and 2, rows across the module row)
     - pibgorn_d2d
     - detailed placement or clock tree, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - taps under the blockage; then 41,612 placed cells, 5,748 sites short
   * - top_floorplan_rows (trial 3, side-margin rows without taps)
     - pibgorn_d2d
     - whole sign-off run, PASS; early run fails its tap rule
     - +22.1 ps
     - 0
     - +32.2 / +9.2 ps
     - 0 after routing
     - 0
     - 45,558 cells, 6,361.8 um2
   * - release_v1_1 (first whole run of trial 4)
     - pibgorn_d2d
     - whole sign-off run, FAIL (slew on test_mode at SS)
     - +30.9 ps
     - 0
     - +9.0 ps (FF)
     - 0 after routing
     - 0
     - 46,696 cells, 6,391.9 um2
   * - release_v1_1 (whole runs with the record)
     - both levels
     - whole sign-off runs, PASS at both levels
     - +39.7 / +29.2 ps
     - 0
     - +5.7 / +9.0 ps (FF)
     - 0 after routing
     - 0
     - 22,477 and 46,697 cells
   * - release_v1_1 (clean build and release runs)
     - both levels
     - make signoff from a clean checkout, release runs
     - +39.7 / +29.2 ps
     - 0
     - +5.7 / +9.0 ps (FF)
     - as the whole runs
     - 0
     - layouts identical to the whole runs
   * - top_clock_trunk (trials 1 to 3, tree builder on the trunk's nets)
     - pibgorn_d2d
     - clock tree, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane skew up to 213 ps, or 270 ps register slew
   * - top_clock_trunk (trials 4 and 5)
     - pibgorn_d2d
     - global route, final route
     - -10.0 ps (global route)
     - n/a
     - at the repair margin
     - 3 / 0 / 21 first pass
     - n/a
     - 9,624 and 6,584 delay cells
   * - top_clock_trunk (trial 6, chosen)
     - pibgorn_d2d
     - sign-off of slack, clocks and electrical, PASS
     - +35.2 ps
     - 0
     - +34.5 / +8.2 ps
     - 3 / 0 / 21 first pass, 0 after routing
     - 0 (detailed route)
     - 4,781 delay cells
   * - release_v1_2 (whole runs with the record)
     - both levels
     - whole sign-off runs, PASS at both levels
     - +39.7 / +35.2 ps
     - 0
     - +5.7 / +8.2 ps (FF)
     - 0 after routing
     - 0
     - 22,477 and 38,753 cells
   * - top_common_path
     - pibgorn_d2d
     - timing of the routed top of release 1.2, hold at SS and FF
     - n/a
     - n/a
     - credit 17.2 to 17.4 ps (FF), 28.8 to 29.1 ps (SS)
     - n/a
     - n/a
     - no change of the layout
   * - release_v1_2 (clean build and release runs)
     - both levels
     - make signoff from a clean checkout, release runs
     - +39.7 / +35.2 ps
     - 0
     - +5.7 / +8.2 ps (FF)
     - as the whole runs
     - 0
     - layouts identical to the whole runs
   * - release_v1_3 (ECO stage)
     - both levels
     - clock gates' SE moved to scan_en on release 1.2's final databases
     - +32.9 / +25.4 ps (flow's reading)
     - 0
     - +6.5 / +9.1 ps (FF, flow's reading)
     - 0 (60 and 96 nets routed again)
     - 0
     - no cell added, removed, moved or resized
   * - release_v1_3 (flat timing, first run)
     - both levels
     - flat timing with scan_en left free, failed
     - -1,304 ps
     - n/a
     - -237 ps (FF)
     - n/a
     - n/a
     - make rule corrected, no layout change
   * - release_v1_3 (whole runs with the record)
     - both levels
     - whole sign-off runs, PASS at both levels, frozen check passed
     - +38.7 / +35.1 ps
     - 0
     - +5.9 / +8.1 ps (FF)
     - 0
     - 0
     - 22,477 and 38,753 cells, as release 1.2
   * - release_v1_3 (clean build and release runs)
     - both levels
     - make signoff from a clean checkout, release runs
     - +38.7 / +35.1 ps
     - 0
     - +5.9 / +8.1 ps (FF)
     - as the whole runs
     - 0
     - layouts identical to the whole runs
   * - release_v1_4 (module, spares)
     - d2d_module
     - routed with 33 spare groups, flow as release 1.3
     - +27.0 ps
     - 0
     - +28.2 / +8.4 ps
     - 0
     - 0
     - 22,906 cells
   * - release_v1_4 (module, 40 ps pass)
     - d2d_module
     - routed, functional paths lifted to 40 ps at global route
     - +90.9 ps
     - 0
     - +27.4 / +6.6 ps
     - 0
     - 0
     - 22,906 cells, 35.5 mW
   * - release_v1_4 (top 1 to 3)
     - pibgorn_d2d
     - routed with spares; ECO setup pass, SS hold floor, later clock at far lanes
     - +28.2 to +34.3 ps
     - 0
     - +26.1 to +37.9 / +8.8 to +8.9 ps
     - 0
     - 0
     - PHY strip coverage failed (22.98 um)
   * - release_v1_4 (top 4)
     - pibgorn_d2d
     - PHY strip group places kept free; whole run
     - +23.0 ps
     - 0
     - +39.8 / +8.9 ps
     - 0
     - 0
     - 7,802 hold delay cells, port spread 47.6 ps
   * - release_v1_4 (whole runs with the record)
     - both levels
     - whole sign-off runs, PASS at both levels, frozen against release 1.3
     - +90.9 / +36.1 ps
     - 0
     - +6.6 / +9.6 ps (FF)
     - 0
     - 0
     - 22,906 and 42,780 cells; 7,797 hold delay cells (open)
   * - release_v1_4 (clean build and release runs)
     - both levels
     - make signoff from a clean checkout, release runs
     - +90.9 / +36.1 ps
     - 0
     - +6.6 / +9.6 ps (FF)
     - 0
     - 0
     - layouts and hand-off identical to the whole runs
   * - top_hold_causes (census)
     - pibgorn_d2d
     - hold census of releases 1.3 and 1.4
     - +35.1 / +36.1 ps
     - 0
     - +8.1 / +9.6 ps (FF)
     - n/a
     - n/a
     - 4,781 and 7,797 hold delay cells, by cause
   * - top_hold_causes (trials 1 to 10)
     - pibgorn_d2d
     - final, extracted; sign-off slack and clocks
     - +33.3 to +44.0 ps
     - 0
     - +7.1 to +9.5 ps (FF)
     - 0
     - n/a
     - 2,444 to 4,235 hold delay cells, port spread 33.3 to 44.2 ps
   * - release_v1_5 (whole runs with the record)
     - both levels
     - whole sign-off runs, PASS at both levels, frozen against release 1.3
     - +90.9 / +36.5 ps
     - 0
     - +6.6 / +8.1 ps (FF)
     - 0
     - 0
     - 22,906 and 37,953 cells; 2,913 hold delay cells, port spread 36.9 ps
   * - release_v1_5 (clean build and release runs)
     - both levels
     - make signoff from a clean checkout, release runs
     - +90.9 / +36.5 ps
     - 0
     - +6.6 / +8.1 ps (FF)
     - 0
     - 0
     - layouts and hand-off identical to the whole runs
   * - grade_census
     - both levels at 833 ps
     - release 1.5's final layouts timed at the grade
     - -74.9 / -106.8 ps
     - -2,643 / -3,328 ps
     - +6.6 / +8.1 ps (FF)
     - n/a
     - n/a
     - IR 0.548% and 2.540%, 42.56 mW a module
   * - grade_closure (trials r1 to T19)
     - both grade levels
     - final, extracted; sign-off slack, clocks, power and IR on the kept ones
     - top -181.1 to +19.7 ps
     - down to -5,675 ps
     - top -0.3 to +10.5 ps (FF)
     - 0
     - n/a
     - module 52.8% placed; top 3,560 hold delay cells in the kept layout
   * - release_v2_0 (grade whole runs with the record)
     - d2d_module_1g2, pibgorn_d2d_1g2
     - whole sign-off runs, PASS at both levels, frozen against release 1.3
     - +36.7 / +3.3 ps
     - 0
     - +9.2 / +6.1 ps (FF)
     - 0
     - 0
     - 24,926 and 39,788 cells; port spread 40.7 ps; 378.2 mW
   * - release_v2_0 (1.0 GHz levels from the same tree)
     - d2d_module, pibgorn_d2d
     - rebuild and whole sign-off runs with the record compared
     - +90.9 / +36.5 ps
     - 0
     - +6.6 / +8.1 ps (FF)
     - 0
     - 0
     - final DEFs and all 21 hand-off files equal to release 1.5's
   * - stale_markers
     - pibgorn_d2d RTL
     - locked bench, directed test of stale handshake words, message model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 10 of 10, handshake-stale 12 of 12 (12 of 12 fail on release 1.5's RTL)
   * - flat_merged (method, intermediate layouts)
     - both grades, flat
     - merged layout extracted once, flat timing at SS and FF
     - +42.9 / +15.5 ps
     - 0
     - +7.1 / +9.0 ps (FF)
     - n/a
     - n/a
     - clock arrivals 1.1 to 13.5 ps later at SS than with separate extraction
   * - release_v1_6 (1.0 GHz whole runs with the record)
     - d2d_module, pibgorn_d2d
     - whole sign-off runs, PASS at both levels, frozen against release 1.3
     - +90.9 / +44.2 ps
     - 0
     - +6.6 / +9.6 ps (FF)
     - 0
     - 0
     - 22,906 and 38,022 cells; 2,690 hold delay cells, port spread 39.0 ps; flat +39.3 / +6.9 ps
   * - release_v1_6 (grade whole runs with the record)
     - d2d_module_1g2, pibgorn_d2d_1g2
     - whole sign-off runs, module PASS, top FAIL on the clocks check
     - +36.7 / +5.2 ps
     - 0
     - +9.2 / +8.9 ps (FF)
     - 0
     - 0
     - 24,926 and 38,567 cells; port spread 45.3 ps (open); flat -4.3 ps (open); 376.6 mW
   * - hold_off
     - pibgorn_d2d RTL
     - locked bench, directed handshake test with two designs, message model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 10 of 10, handshake-stale 145 of 145 (12 fail on release 1.6's RTL, 103 on release 1.5's); model 5,951,152 states
   * - hold_off (grade top, measured port bound)
     - pibgorn_d2d_1g2
     - ECO on the new routed layout, flow timing
     - -37.2 ps (ECO's reading)
     - n/a
     - not read
     - 0
     - n/a
     - fab_in_data[39] and fab_out_ready ends short; no register past the port bound
   * - hold_off (grade top, input search, faster buffer, bound 37 ps)
     - pibgorn_d2d_1g2
     - ECO, flow timing, clock probe
     - -16.0 ps (ECO's reading)
     - n/a
     - not read
     - 0
     - n/a
     - lane 7's fabric input registers 43.0 ps before the mean; tolerance 8 and 6 ps left them so
   * - hold_off (grade top, fabric inputs 24 ps ahead)
     - pibgorn_d2d_1g2
     - clock tree to ECO, sign-off slack check
     - -0.5 ps
     - -0.5 ps
     - +8.1 ps (FF)
     - 0
     - n/a
     - fab_in_valid into lane 7's tx_valid_q; spread 38.3 ps by the probe
   * - hold_off (grade top, second skew pass)
     - pibgorn_d2d_1g2
     - ECO, sign-off slack check, flat timing of the merged layout
     - +12.1 ps
     - 0
     - +8.1 ps (FF)
     - 0
     - n/a
     - flat +2.9 / +27.6 / +8.2 ps; spread 38.3 ps by the probe; kept
   * - release_v1_7 (1.0 GHz clean build)
     - d2d_module, pibgorn_d2d
     - make signoff from a clean checkout, whole runs with the record
     - +90.9 / +44.8 ps
     - 0
     - +6.6 / +10.6 ps (FF)
     - 0
     - 0
     - SIGNOFF PASS at both; check-targets 29 passed, IR drop on the top's VDD 2.408% open; 309.6 mW; spread 40.3 ps
   * - release_v1_7 (grade clean build)
     - d2d_module_1g2, pibgorn_d2d_1g2
     - make GRADE=1g2 signoff from a clean checkout, whole runs with the record
     - +36.7 / +12.1 ps
     - 0
     - +9.2 / +8.1 ps (FF)
     - 0
     - 0
     - SIGNOFF PASS at both; check-targets 37 of 37; 375.7 mW; spread 38.5 ps; flat +2.9 / +8.2 ps
   * - release_v1_8 (grid probe)
     - pibgorn_d2d
     - static IR solve of release 1.7's placement on nine grids
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD 2.399% on release 1.7's grid, 1.794% with M5 every 2.7 um and M8 every 8 um
   * - release_v1_8 (top layout)
     - pibgorn_d2d
     - final layout, sign-off slack, power, ir and clocks checks
     - +44.8 ps
     - 0
     - +10.1 ps (FF)
     - 0
     - 0
     - 39,101 cells; VDD 1.801%, VSS 2.008%; spread 39.9 ps
   * - release_v1_8 (1.0 GHz clean build)
     - d2d_module, pibgorn_d2d
     - make signoff from a clean checkout, whole runs with the record
     - +90.9 / +44.8 ps
     - 0
     - +6.6 / +10.1 ps (FF)
     - 0
     - 0
     - SIGNOFF PASS at both; check-targets 30 of 30; 310.4 mW; IR 1.795 / 2.001%; spread 39.9 ps
   * - release_v1_8 (release bars)
     - d2d_module, pibgorn_d2d
     - signoff run --release on the clean build, with the record
     - +90.9 / +44.8 ps
     - 0
     - +6.6 / +10.1 ps (FF)
     - 0
     - 0
     - SIGNOFF PASS at both (30 and 31 passed)
