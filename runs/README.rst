Runs
====

Each row is one run of the flow or of the sign-off command on the full
design. Slacks are at the slow corner for setup and the fast corner for hold,
with 5% OCV and the 30 ps and 8 ps uncertainties. Figures that touch the SRAMs
rest on their typical-only view and are estimates. Each run that decided
something has its own record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 8 10 10 10 14 8

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis
     - netlist
     - +89 (estimated wires)
     - 0
     -
     -
     -
     - 4,744 um2 cells, 29,789 cells
     - ``synthesis.rst``
   * - First placement
     - placed, ideal clocks
     - +140.2
     - 0
     - +10.3
     - 0 (trial route)
     -
     - 51.8% utilization
     - ``placement.rst``
   * - Clock tree, default skew
     - tree built
     - +51.0
     -
     - -54.5
     -
     -
     -
     - ``clock_tree.rst``
   * - Clock tree, skew bound 30 ps, repaired
     - tree and repair
     - +87.4
     - 0
     - +10.0
     -
     -
     - 53% utilization
     - ``clock_tree.rst``
   * - Route
     - routed, extracted
     - +78.1 (flow's report)
     - 0
     - +9.2
     - 0
     - 0 router markers
     - 54% utilization
     - ``routing.rst``
   * - First full sign-off
     - sign-off
     - +86.7
     - 0
     - +7.9
     - 0
     - 136 (M4.S.2), then 0
     - 6,144.8 um2 cells, 53.5%
     - ``signoff_first.rst``
   * - Full sign-off, recorded
     - sign-off
     - +86.7
     - 0
     - +7.9
     - 0
     - 0
     - 6,144.8 um2 cells, 53.5%
     - ``signoff_record.rst``
   * - Full sign-off after the second review, clean checkout
     - sign-off
     - +86.7
     - 0
     - +7.9
     - 0
     - 0
     - 6,144.8 um2 cells, 53.5%
     - ``signoff_record.rst``, ``second_review.rst``
   * - Clock rule only (no spare cells), trial
     - routed, extracted
     - +61.5
     - 0
     - +9.9
     - 0
     - 0 router markers
     - 53% utilization
     - ``closure_outline.rst``
   * - Spare cells only (no clock rule), trial
     - routed, extracted
     - +83.8
     - 0
     - +7.2
     - 0
     - 0 router markers
     - 54% utilization
     - ``closure_outline.rst``
   * - Clock rule and spare cells
     - routed, extracted
     - +86.6
     - 0
     - +7.9
     - 0
     - 0 router markers
     - 54% utilization
     - ``closure_outline.rst``
   * - Full sign-off of that layout, first
     - sign-off
     - +97.4
     - 0
     - +0.9
     - 0
     - 0
     - 6,193.1 um2 cells, 53.7%
     - ``closure_outline.rst`` (failed ``record`` only)
   * - Full sign-off of that layout, recorded
     - sign-off
     - +97.4
     - 0
     - +0.9
     - 0
     - 0
     - 6,193.1 um2 cells, 53.7%
     - ``closure_outline.rst``, ``signoff_record.rst``
   * - Trial metal-only ECO on the spare cells
     - routed, extracted
     - +97.4
     - 0
     - +0.9
     - 0
     - 0 router markers
     - no cell added or moved, 13 nets rerouted
     - ``eco_trial.rst``
   * - Release 1.0, ``make release`` from a clean checkout
     - sign-off, release bars
     - +97.4
     - 0
     - +0.9
     - 0
     - 0
     - 6,193.1 um2 cells, 53.7%
     - ``release.rst``
   * - Release 1.1: ``eco/scan_exit`` on the 1.0 layout, full sign-off
       with ``--record``
     - sign-off of the ECO
     - +97.4
     - 0
     - +0.7
     - 0
     - 0
     - no cell added or moved, 65 nets routed again, 41 spares used
     - ``eco_scan_exit.rst``
   * - Release 1.1, ``make release`` from a clean checkout (both
       releases)
     - sign-off, release bars, of 1.0 and of 1.1
     - +97.4
     - 0
     - +0.9 (1.0), +0.7 (1.1)
     - 0
     - 0
     - 37 of 37 steps, both layouts byte for byte
     - ``release_1_1.rst``
   * - 1.2 GHz grade, first synthesis at 833 ps
     - netlist
     - +7 (estimated wires)
     - 0
     -
     -
     -
     - 4,750.9 um2 cells, 29,904 cells, 47.0%
     - ``closure_grade.rst``
   * - 1.2 GHz grade, first layout (its own pin places)
     - routed, extracted (flow)
     - +22.6
     - 0
     - +7.8 (flow), +9.1 after the correlation fix
     - 0 (157 edges over adjusted capacity, all with free tracks)
     - 0 router markers
     - 53.8% utilization
     - ``closure_grade.rst``
   * - 1.2 GHz grade, first layout, full sign-off
     - sign-off
     - +22.6
     - 0
     - +9.1
     - 0
     - 0
     - 6,206.0 um2 cells, 53.8%
     - ``closure_grade.rst`` (failed: the locked bench's ``test_mode``
       run, and ``record`` before the grade had its row); 1,389 pins
       elsewhere than in 1.0
   * - 1.2 GHz grade, released layout (the pins of 1.0)
     - routed, extracted (flow, as sign-off times)
     - +19.1
     - 0
     - +7.8
     - 0 (271 edges over adjusted capacity, all with free tracks)
     - 0 router markers
     - 53.9% utilization
     - ``closure_grade.rst``
   * - 1.2 GHz grade, released layout, full sign-off with ``--record``
     - sign-off
     - +19.1
     - 0
     - +7.8
     - 0
     - 0
     - 6,233.4 um2 cells, 53.9%
     - ``closure_grade.rst`` (open: the locked bench's ``test_mode`` run)
   * - Release 2.0, ``make release`` from a clean checkout (three releases)
     - sign-off, release bars, of 1.0, 1.1 and the grade
     - +97.4 (1.0, 1.1), +19.1 (2.0)
     - 0
     - +0.9 (1.0), +0.7 (1.1), +7.8 (2.0)
     - 0
     - 0
     - three layouts byte for byte; 1.0 and 1.1 PASS, 2.0 FAIL on the
       locked bench's ``test_mode`` run
     - ``release_2_0.rst`` up to commit caa4650 (replaced by the run of
       346cdae below)
   * - 1.2 GHz grade, released layout, full sign-off with the fixed bench
       and ``--record``
     - sign-off
     - +19.1
     - 0
     - +7.8
     - 0
     - 0
     - 6,233.4 um2 cells, 53.9%; bench, gate-level, coverage and mutants
       pass at 833 ps; FAIL on ``lock`` alone (the fixed bench, to be locked)
     - ``bench_periods.rst``
   * - Releases 1.0 and 1.1, function sign-off with the fixed bench
     - bench, coverage, mutants, gate-level
     -
     -
     -
     -
     -
     - the figures of ``signoff.csv``; 30 of 30 and 29 of 30 mutants
     - ``bench_periods.rst``
   * - Releases 1.0 and 2.0, mutant review draws (seeds 2 to 11)
     - mutants
     -
     -
     -
     -
     -
     - 27 to 30 of 30 and 16 to 20 of 20 in each draw; 24 distinct
       survivors, 23 now failing an own proof or unit bench, one proven
       equivalent where the tables read it, with the control reset held
       after its first reset
     - ``mutant_review.rst``
   * - Release 2.0, ``make release`` of 346cdae from a clean clone, with
       the renewed lock (three releases)
     - sign-off, release bars, of 1.0, 1.1 and the grade
     - +97.4 (1.0, 1.1), +19.1 (2.0)
     - 0
     - +0.9 (1.0), +0.7 (1.1), +7.8 (2.0)
     - 0
     - 0
     - three layouts byte for byte; SIGNOFF PASS for all three; 80 of 80
       steps passed
     - ``release_2_0.rst``
   * - 1.2 GHz grade, sign-off with ``--record`` on 346cdae
     - sign-off
     - +19.1
     - 0
     - +7.8
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; the grade's row of ``signoff.csv`` written
       unchanged
     - ``release_2_0.rst``
   * - Compact outline, floorplan trials ``stacks``, ``bands``, ``tall``
       (placement and trial global route)
     - placement
     - +141.6, +141.9, +136.2
     - 0
     - +11.2, +11.2, +11.4
     - 19, 877, 266 tracks over; tightest 106%, 110%, 112%
     -
     - 60.2% starting utilization; ``stacks`` kept, none meets the 100%
       gate
     - ``compact_floorplan.rst``
   * - Compact outline (release 3.0), ``make final gds OUTLINE=compact``
       and its full sign-off with the release bars, before its row existed
     - sign-off, release bars
     - +33.9
     - 0
     - +7.7
     - 13 edges (15 tracks) after repair
     - 0
     - 6,281.7 um2 cells, 68.9%, die 19,716 um2; 28 passed, FAIL on
       ``record`` alone (no row yet)
     - ``closure_compact.rst``
   * - Compact outline (release 3.0), ``--record`` on a clean clone of
       a70340f
     - sign-off
     - +33.9
     - 0
     - +7.7
     - 0
     - 0
     - layout byte for byte the working build's; SIGNOFF PASS, 28 passed;
       the part's row of ``signoff.csv`` written (commit 3bfa1ce)
     - ``closure_compact.rst``
   * - Compact outline (release 3.0), release bars on a clean clone of
       3bfa1ce
     - sign-off, release bars
     - +33.9
     - 0
     - +7.7
     - 0
     - 0
     - SIGNOFF PASS opn_compact, 29 passed, ``record`` passing on 19
       figures
     - ``closure_compact.rst``
   * - Compact outline (release 3.0), ``--record`` again on the clean clone
       of 3bfa1ce
     - sign-off
     - +33.9
     - 0
     - +7.7
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; ``signoff.csv`` unchanged
     - ``closure_compact.rst``
   * - Release 3.0, ``make release`` of afbdba3 from a clean clone (four
       releases)
     - sign-off, release bars, of 1.0, 1.1, 2.0 and 3.0
     - +33.9 (3.0)
     - 0
     - +7.7 (3.0)
     - 0
     - 0
     - four layouts byte for byte; four SIGNOFF PASS; 105 of 105 steps in
       3 h 0 min
     - ``release_3_0.rst``
   * - Control reset repair and timed ``scan_en``, ``--record`` of 54f8b8a
       and ``--release`` of 815a140 (1.0, 2.0, 3.0)
     - sign-off, release bars
     - +93.8 (1.0), +35.6 (2.0), +109.9 (3.0)
     - 0
     - +7.0, +6.2, +7.7
     - 0
     - 0
     - three SIGNOFF PASS each; release 1.1 withdrawn
     - ``control_reset.rst``
   * - Release 1.0, 2.0 and 3.0, ``make release`` of 27d3422 from a clean
       clone
     - sign-off, release bars, of 1.0, 2.0 and 3.0
     - +93.8 (1.0), +35.6 (2.0), +109.9 (3.0)
     - 0
     - +7.0, +6.2, +7.7
     - 0
     - 0
     - the layouts of ``control_reset.rst``; three SIGNOFF PASS; 95 of 95
       steps in 1 h 28 min
     - ``clean_release.rst``
