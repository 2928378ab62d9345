Runs
====

Each run that decided something has a record beside this file. Timing here is at SS with
scan flops, 5% OCV and the uncertainties in, read at placement (``pl``) or on the global
routes (``gr``) with ideal clocks, and after the tree (``cts``) or at sign-off with
propagated clocks. Hold is at FF, and at sign-off the worst over corners. DRC is not
counted before detailed routing.

.. csv-table::
   :header: "Run", "Level, stage", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Cells", "Area (um2)"

   "lanes", "both, synthesis", "n/a", "n/a", "n/a", "n/a", "n/a", "94,266", "n/a"
   "stage_pin_band, before", "stage, gr", "n/a", "n/a", "+13.4", "13,041", "n/a", "22,127", "not recorded"
   "stage_pin_band", "stage, gr", "n/a", "n/a", "+11.6", "0", "n/a", "22,034", "not recorded"
   "stage_pin_escape", "stage, pl / gr", "+128 / +75", "0", "+9.8", "0", "n/a", "22,044", "3,215"
   "top_regions", "top, pl / gr", "+18 / -70", "-447", "+9.9", "0", "n/a", "28,431", "4,902"
   "top_counter_events", "top, pl / gr", "+5.8 / -26.6", "-1,557", "+9.7", "0", "n/a", "28,342", "4,912"
   "stage_first_tree", "stage, cts / gr", "+9.4 / -41.6", "-370.1", "-13.3", "not converged", "n/a", "24,556", "not recorded"
   "stage_first_route", "stage, sign-off", "+1.6", "0", "+2.0", "0", "0", "25,751", "3,540"
   "stage_first_signoff", "stage, sign-off", "+1.6", "0", "+2.0", "0", "0", "25,751", "3,540"
   "top_first_signoff, HB1 and HB2", "top, cts / gr", "-27.0 / n/a", "-2,213", "-11.9", "3,194", "n/a", "39,286", "5,889"
   "top_first_signoff, HB1 to HB4", "top, cts / gr", "-87.6 / n/a", "-10,251", "-12.1", "0", "n/a", "36,404", "5,880"
   "top_first_signoff", "top, sign-off", "-156.9", "-8,735", "-35.6", "0", "0", "34,462", "5,858"
   "top_second_pass, far registers on own buffers", "top, cts / gr", "-9.1 / -32.0", "-105.9", "-16.4", "0", "n/a", "34,651", "5,864"
   "top_second_pass, west and east buffers", "top, cts / gr", "-44.3 / -56.6", "-126.5", "-1.5", "0", "n/a", "34,431", "5,843"
   "top_second_pass, ICGx4 gates", "top, cts / gr", "+5.9 / -16.9", "-70.2", "-2.5", "0", "n/a", "not recorded", "5,761"
   "top_second_pass, stage after ECO", "stage, sign-off", "+12.0", "0", "+4.0", "0", "0", "25,816", "3,545"
   "top_second_pass", "top, sign-off", "+5.1", "0", "-7.9", "0", "0", "34,253", "5,741"
   "third_pass", "stage, sign-off", "+7.3", "0", "+3.9", "0", "0", "25,776", "3,542"
   "third_pass", "top, sign-off", "+5.9", "0", "-0.34", "0", "0", "34,240", "5,739"
   "fourth_pass, wide edge pair", "stage, gr", "+5.6", "0", "-1.6", "0", "1, route stopped", "25,158", "3,535"
   "fourth_pass, narrow edge pair", "stage, gr", "+10.4", "0", "+2.4", "0", "n/a", "25,233", "3,544"
   "fourth_pass, first ECO round", "stage, final report", "+1.1", "0", "+4.2", "0", "0", "25,267", "not recorded"
   "fourth_pass", "stage, sign-off", "+9.4", "0", "+4.3", "0", "0", "25,285", "3,511"
   "fourth_pass", "top, sign-off", "+7.9", "0", "+4.1", "0", "570, inside the stages' memories", "34,957", "5,798"
   "closure, flat", "top with stages, flat", "+2.8", "0", "-8.3", "n/a", "n/a", "136,030", "n/a"
   "closure", "stage, sign-off", "+9.4", "0", "+4.3", "0", "0", "25,285", "3,511"
   "closure", "top, sign-off", "+2.8", "0", "+4.0", "0", "570, inside the stages' memories", "34,890", "5,784"
   "release, flat", "top with stages, flat", "+9.3", "0", "+4.0", "n/a", "n/a", "135,941", "n/a"
   "release", "stage, sign-off", "+9.4", "0", "+4.3", "0", "0", "25,285", "3,511"
   "release", "top, sign-off", "+10.1", "0", "+4.0", "0", "0", "34,801", "5,776"
   "register_polarity", "both, synthesis", "n/a", "n/a", "n/a", "n/a", "n/a", "80,877", "n/a"
   "recovery trial, stage without ECO", "stage, sign-off", "-25.5", "-105.6", "-0.7", "0", "0", "24,304", "3,438"
   "recovery trial", "top, sign-off", "+8.8", "0", "+3.7", "0", "0", "31,784", "5,482"
   "recovery trial, flat", "top with stages, flat", "-15.6", "-103.6", "-0.7", "n/a", "n/a", "129,000", "n/a"
   "recovery trial, stage ECO", "stage, sign-off", "+1.7", "0", "+2.5", "0", "0", "24,386", "3,445"
   "recovery second trial, candidate stage", "stage, sign-off", "-54.6", "-54.6", "-3.2", "0", "0", "21,731", "3,382"
   "recovery second trial, stage", "stage, sign-off", "+7.1", "0", "+4.9", "0", "0", "21,631", "3,373"
   "recovery second trial, top inverted", "top, gr / final report", "-56.3 / -35.5", "-642.3", "+3.9", "0", "0", "29,060", "5,442"
   "recovery second trial, top", "top, cts / routed", "+9.5 / +9.0", "0", "-5.5", "0", "not finished", "31,672", "5,477"
   "release_1_1, flat", "top with stages, flat", "+18.4", "0", "+4.0", "n/a", "n/a", "119,495", "n/a"
   "release_1_1", "stage, sign-off", "+15.7", "0", "+4.5", "0", "0", "21,763", "3,385"
   "release_1_1", "top, sign-off", "+18.4", "0", "+4.0", "0", "0", "32,443", "5,553"
   "eco_cut_pins, stage ECO rounds", "stage, final report", "+13.6", "0", "+4.3", "0", "0", "21,758", "3,385"
   "bench_survivors", "both, RTL bench", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "port_skew, release_1_1's top", "top, sign-off", "+18.4", "0", "+4.0", "0", "0", "32,443", "5,553"
   "eco_counters, trial on release_1_1's build", "ECO top, sign-off", "not recorded", "0", "not recorded", "0", "0", "not recorded", "not recorded"
   "eco_counters, base of 716cb85", "top, sign-off", "+18.4", "0", "+4.0", "0", "0", "32,431", "5,552"
   "eco_counters", "ECO top, sign-off", "+18.3", "0", "+2.4", "0", "0", "32,743", "5,573"
   "release_1_2, base of 716cb85", "stage, sign-off", "+14.8", "0", "+1.8", "0", "0", "21,758", "3,385"
   "release_1_2, base of 716cb85", "top, sign-off", "+18.4", "0", "-7.2", "0", "0", "32,431", "5,552"
   "release_1_2, first layout", "ECO top, sign-off", "+18.7", "0", "-1.2", "0", "0", "32,747", "5,574"
   "release_1_2", "ECO top, sign-off", "+18.7", "0", "+2.8", "0", "0", "32,748", "5,574"
   "layout_rules", "stage, sign-off", "+14.8", "0", "+1.8", "0", "0", "21,758", "3,385"
   "layout_rules", "top, sign-off", "+18.4", "0", "-7.2", "0", "0", "32,431", "5,552"
   "layout_rules", "ECO top, sign-off", "+18.7", "0", "+2.8", "0", "0", "32,748", "5,574"

Areas are standard-cell area without the macros; at sign-off they are the command's
figure, before that the flow report's. The lanes run counts all five
synthesised netlists (four stages and the top's own). After the scan stitch (commit
f31a4a2) the placed stage reads +38.6 ps of setup and +9.5 ps of hold with 22,075 cells;
its global-route timing was not measured again.

Flat timing of the placed views
-------------------------------

``scripts/flat_timing.tcl`` on the placed netlists of both levels (commit f31a4a2), with
parasitics estimated from placement, found the tap mode failing setup at SS by 359.9 ps.
The path runs from the TAP's ``test_mode`` register to ``u_stage3`` with 347 ps of wire in
one unbuffered hop, which only flat timing sees, because the stage's own constraints hold
``test_mode`` constant. Without parasitics, hold at FF misses by 3.8 ps from a sum
register into its memory's ``wdata_in`` in every mode, and passes (+9.5 ps) once the
estimated parasitics are read. Both are for the layout work that follows: the first needs
the net buffered across the south channel, the second the hold repair after the tree.
