Figures of the integration notes
================================

The measured figures of ``doc/integration.rst`` come from the release run
``release_2_1`` (``runs/release_2_1.rst``), the clean build of commit
7677a79, signed off with ``make signoff SIGNOFF_FLAGS=--record``. From
release 2.0 the released block is the base build itself. Its sign-off
report names the database ``build/flow/10_final.odb`` (sha256 1bb3e33c...)
and the GDS ``build/flow/final.gds`` (sha256 9a03b92b...). The own checks
read that database with the parasitics that its sign-off run extracted, and
its views in ``build/views/`` were made from it and passed
``make check-views`` with 48 checks and 0 failures.

The output below was printed by ``scripts/handoff_figures.py`` in the
checkout of the release build after its checks, with status 0, and is
copied here unchanged. The tables of ``doc/integration.rst`` were written
from it.

::

   python3 scripts/handoff_figures.py --flow build/flow --signoff build/signoff/gridiron_zse --views build/views

The script's defaults read the base build, which is the released block from
release 2.0 on. It takes the database ``10_final.odb``, the GDS
``final.gds``, the own checks' logs and the chain report from
``build/flow``, the sign-off report from ``build/signoff/gridiron_zse`` and
the views and their logs from ``build/views`` (``--flow``, ``--final``,
``--gds``, ``--signoff`` and ``--views`` point it elsewhere). It prints the
database's whole sha256, which a later metal-only change sets as
``BASE_SHA256``. It ends with status 1 and lists what it could not find
when a file, a report item or a log line is missing, or when the database
or the GDS differs from the one that sign-off judged. Run in the checkout
of release 1.0 while its sign-off was still running, it ended with status
1 and listed the missing report and logs. A rebuilt block needs it run
again and every figure replaced.

Output on release 2.1
---------------------

::

   INPUTS
     10_final.odb sha256                          1bb3e33c..., sign-off judged 1bb3e33c..., same
     final.gds sha256                             9a03b92b..., sign-off judged 9a03b92b..., same
     10_final.odb sha256 in full                  1bb3e33cd0530d42ed2fcbf4cbc9d8396a292e3d879ac3298d150bfd131a0733
     views gds sha256                             9a03b92b...
     sign-off verdict                             PASS (version 1.6d)
   SIGN-OFF FIGURES
     power_mw                                     58.12
     internal, switching, leakage mW              44.49, 13.61, 0.013
     clock, macro mW                              23.27, 0.36
     workload_ns                                  356,614.59
     registers                                    7919
     power/total                                  pass: 58.12 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir/drop/VDD                                  pass: 0.075333 % (at most 3), 0.904 mV at clkbuf_7_61__f_line_register_root_net (984.437, 711.092)
     ir/drop/VSS                                  pass: 0.08875 % (at most 3), 1.06 mV at clkbuf_0_readout_read_root_net (971.957, 252.957)
     mean arrival clk_line func slow typ fast     2.151, 1.349, 0.895
     mean arrival clk_ro func slow typ fast       2.067, 1.289, 0.848
     mean arrival pclk func slow typ fast         0.668, 0.416, 0.269
     mean arrival scan_clk shift slow typ fast    2.210, 1.380, 0.915
     setup, hold func slow_1p08V_125C             0.841, 0.164
     setup, hold func typ_1p20V_25C               2.525, 0.100
     setup, hold func fast_1p32V_m40C             2.995, 0.060
     setup, hold shift slow_1p08V_125C            15.516, 0.164
     setup, hold shift typ_1p20V_25C              17.613, 0.100
     setup, hold shift fast_1p32V_m40C            18.105, 0.060
     port_skew/func/slow_1p08V_125C/pclk          pass: 0.027754 ns (at most 1.2), apb_front.hold_address[0]$_DFFE_PP_/CLK at 0.6961, mean 0.6683; 0 of 86 port registers over
     port_skew/func/slow_1p08V_125C/clk_line      pass: 0.10438 ns (at most 0.5), banks[1].bank.capture.pin_data[45]$_DFF_P_/CLK at 2.047, mean 2.151; 0 of 279 port registers over
     port_skew/func/typ_1p20V_25C/pclk            pass: 0.017006 ns (at most 1.2), apb_front.hold_address[0]$_DFFE_PP_/CLK at 0.4332, mean 0.4162; 0 of 86 port registers over
     port_skew/func/typ_1p20V_25C/clk_line        pass: 0.066219 ns (at most 0.5), row_seq.frame_sync_pin$_DFF_PN0_/CLK at 1.415, mean 1.349; 0 of 279 port registers over
     port_skew/func/fast_1p32V_m40C/pclk          pass: 0.010947 ns (at most 1.2), apb_front.hold_address[0]$_DFFE_PP_/CLK at 0.2799, mean 0.2689; 0 of 86 port registers over
     port_skew/func/fast_1p32V_m40C/clk_line      pass: 0.047495 ns (at most 0.5), row_seq.frame_sync_pin$_DFF_PN0_/CLK at 0.9422, mean 0.8947; 0 of 279 port registers over
     port_skew/shift/slow_1p08V_125C/scan_clk     pass: 0.31528 ns (at most 1.2), banks[3].bank.capture.row_address[8]$_DFFE_PP_/CLK at 2.525, mean 2.21; 0 of 7915 port registers over
     port_skew/shift/typ_1p20V_25C/scan_clk       pass: 0.20613 ns (at most 1.2), banks[3].bank.capture.row_address[8]$_DFFE_PP_/CLK at 1.587, mean 1.38; 0 of 7915 port registers over
     port_skew/shift/fast_1p32V_m40C/scan_clk     pass: 0.14665 ns (at most 1.2), banks[3].bank.capture.row_address[8]$_DFFE_PP_/CLK at 1.062, mean 0.915; 0 of 7915 port registers over
     output_setup/func/slow_1p08V_125C            pass: 1.6852 ns (at least 0), row_seq.row_addr[1]$_DFFE_PN0P_/Q to row_addr[1]
     output_hold/func/slow_1p08V_125C             pass: 0.46758 ns (at least 0), apb_front.prdata[14]$_DFFE_PN0P_/Q to apb_prdata[14]
     output_setup/func/typ_1p20V_25C              pass: 2.5252 ns (at least 0), row_seq.row_addr[1]$_DFFE_PN0P_/Q to row_addr[1]
     output_hold/func/typ_1p20V_25C               pass: 0.27253 ns (at least 0), apb_front.prdata[14]$_DFFE_PN0P_/Q to apb_prdata[14]
     output_setup/func/fast_1p32V_m40C            pass: 2.9955 ns (at least 0), row_seq.row_addr[1]$_DFFE_PN0P_/Q to row_addr[1]
     output_hold/func/fast_1p32V_m40C             pass: 0.16233 ns (at least 0), apb_front.prdata[14]$_DFFE_PN0P_/Q to apb_prdata[14]
     output_setup/shift/slow_1p08V_125C           pass: 21.203 ns (at least 0), banks[0].bank.segment[0].scanner.work[3]$_SDFF_PN0_/Q to scan_out[5]
     output_hold/shift/slow_1p08V_125C            pass: 0.75937 ns (at least 0), apb_regs.bank_counter[3].index[3].counter.value[3]$_DFFE_PN0P_/Q to scan_out[0]
     output_setup/shift/typ_1p20V_25C             pass: 21.82 ns (at least 0), banks[0].bank.segment[0].scanner.work[3]$_SDFF_PN0_/Q to scan_out[5]
     output_hold/shift/typ_1p20V_25C              pass: 0.44781 ns (at least 0), apb_regs.bank_counter[3].index[3].counter.value[3]$_DFFE_PN0P_/Q to scan_out[0]
     output_setup/shift/fast_1p32V_m40C           pass: 22.167 ns (at least 0), banks[0].bank.segment[0].scanner.work[3]$_SDFF_PN0_/Q to scan_out[5]
     output_hold/shift/fast_1p32V_m40C            pass: 0.28154 ns (at least 0), apb_regs.bank_counter[3].index[3].counter.value[3]$_DFFE_PN0P_/Q to scan_out[0]
     port_buffers                                 pass: 0 ports meet logic with no buffer or pad between
   SIGN-OFF ITEMS NOT PASSED
   CLOCK TREE CHECKS
     func slow database, parasitics               build/flow/10_final.odb, build/signoff/gridiron_zse_spef/slow.spef
     func slow pclk insertion at most             0.701 (apb_reset_sync.second_stage$_DFF_PN0_/CLK)
     func slow clk_line insertion at most         2.467 (banks[3].bank.capture.row_address[8]$_DFFE_PP_/CLK)
     func slow clk_ro insertion at most           2.267 (bank_mux.word_count[8]$_DFFE_PP_/CLK)
     func slow pclk unscheduled pins              0.656 to 0.701 ns over 92, skew 0.045
     func slow clk_line unscheduled pins          1.932 to 2.467 ns over 7490, skew 0.534
     func slow clk_ro unscheduled pins            1.884 to 2.267 ns over 333, skew 0.383
     func slow spares                             58 spare flops behind 58 spare clock gates, 0 gates enabled
     func slow clk_line spare clock gates         2.048 to 2.467 ns over 39
     func slow clk_ro spare clock gates           2.013 to 2.306 ns over 16
     func slow pclk spare clock gates             0.673 to 0.707 ns over 3
     func slow verdict                            check_clock_tree: clean in func at slow
     func fast database, parasitics               build/flow/10_final.odb, build/signoff/gridiron_zse_spef/fast.spef
     func fast pclk insertion at most             0.284 (apb_reset_sync.second_stage$_DFF_PN0_/CLK)
     func fast clk_line insertion at most         1.041 (banks[3].bank.capture.row_address[8]$_DFFE_PP_/CLK)
     func fast clk_ro insertion at most           0.907 (bank_mux.word_count[8]$_DFFE_PP_/CLK)
     func fast pclk unscheduled pins              0.259 to 0.284 ns over 92, skew 0.025
     func fast clk_line unscheduled pins          0.804 to 1.041 ns over 7490, skew 0.237
     func fast clk_ro unscheduled pins            0.799 to 0.907 ns over 333, skew 0.109
     func fast spares                             58 spare flops behind 58 spare clock gates, 0 gates enabled
     func fast clk_line spare clock gates         0.859 to 1.041 ns over 39
     func fast clk_ro spare clock gates           0.835 to 0.937 ns over 16
     func fast pclk spare clock gates             0.272 to 0.289 ns over 3
     func fast verdict                            check_clock_tree: clean in func at fast
     shift slow database, parasitics              build/flow/10_final.odb, build/signoff/gridiron_zse_spef/slow.spef
     shift slow scan_clk insertion at most        2.525 (banks[3].bank.capture.row_address[8]$_DFFE_PP_/CLK)
     shift slow line on scan_clk                  1.991 to 2.525 ns, mean 2.210 over 7490
     shift slow readout on scan_clk               2.041 to 2.425 ns, mean 2.225 over 338
     shift slow apb on scan_clk                   2.149 to 2.195 ns, mean 2.162 over 92
     shift slow domain means                      PASS shift slow readout  mean -0.015 ns from the line domain's, at most 0.32
     shift slow domain means                      PASS shift slow apb      mean 0.048 ns from the line domain's, at most 0.32
     shift slow spares                            58 spare flops behind 58 spare clock gates, 0 gates enabled
     shift slow scan_clk spare clock gates        2.106 to 2.525 ns over 58
     shift slow verdict                           check_clock_tree: clean in shift at slow
     shift fast database, parasitics              build/flow/10_final.odb, build/signoff/gridiron_zse_spef/fast.spef
     shift fast scan_clk insertion at most        1.062 (banks[3].bank.capture.row_address[8]$_DFFE_PP_/CLK)
     shift fast line on scan_clk                  0.825 to 1.062 ns, mean 0.915 over 7490
     shift fast readout on scan_clk               0.838 to 0.969 ns, mean 0.910 over 338
     shift fast apb on scan_clk                   0.894 to 0.919 ns, mean 0.904 over 92
     shift fast domain means                      PASS shift fast readout  mean 0.005 ns from the line domain's, at most 0.12
     shift fast domain means                      PASS shift fast apb      mean 0.011 ns from the line domain's, at most 0.12
     shift fast spares                            58 spare flops behind 58 spare clock gates, 0 gates enabled
     shift fast scan_clk spare clock gates        0.880 to 1.062 ns over 58
     shift fast verdict                           check_clock_tree: clean in shift at fast
   SKEW SCHEDULE CHECKS
     slow database, parasitics                    build/flow/10_final.odb, build/signoff/gridiron_zse_spef/slow.spef
     slow A_CLK bank 0                            -0.885 to -0.885 ns over 2, plan -0.900, 0 failed, pair difference 0.000
     slow A_CLK bank 1                            -0.932 to -0.932 ns over 2, plan -0.900, 0 failed, pair difference 0.000
     slow A_CLK bank 2                            -0.921 to -0.921 ns over 2, plan -0.900, 0 failed, pair difference 0.000
     slow A_CLK bank 3                            -0.969 to -0.969 ns over 2, plan -0.900, 0 failed, pair difference 0.000
     slow B_CLK bank 0                            -0.935 to -0.935 ns over 2, plan -0.900, 0 failed, pair difference 0.000
     slow B_CLK bank 1                            -0.835 to -0.834 ns over 2, plan -0.900, 0 failed, pair difference 0.001
     slow B_CLK bank 2                            -0.937 to -0.937 ns over 2, plan -0.900, 0 failed, pair difference 0.000
     slow B_CLK bank 3                            -0.835 to -0.828 ns over 2, plan -0.900, 0 failed, pair difference 0.007
     slow lane_d registers                        +0.701 to +0.702 ns over 4, plan +0.700, 0 failed, pair difference 0.001
     slow scanner spread                          largest 0.016 ns over 32 scanners, 0 failed
     slow spares                                  58 spare flops behind 58 spare clock gates, none on a scheduled branch
     slow FAIL lines                              0
     slow verdict                                 check_skew_schedule: every offset within 0.1 ns of plan and 1.2 ns of zero at slow
     fast database, parasitics                    build/flow/10_final.odb, build/signoff/gridiron_zse_spef/fast.spef
     fast A_CLK bank 0                            -0.367 to -0.367 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast A_CLK bank 1                            -0.384 to -0.384 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast A_CLK bank 2                            -0.382 to -0.382 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast A_CLK bank 3                            -0.398 to -0.398 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast B_CLK bank 0                            -0.391 to -0.391 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast B_CLK bank 1                            -0.353 to -0.353 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast B_CLK bank 2                            -0.392 to -0.392 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast B_CLK bank 3                            -0.351 to -0.349 ns over 2, plan -0.410, 0 failed, pair difference 0.002
     fast lane_d registers                        +0.302 to +0.302 ns over 4, plan +0.300, 0 failed, pair difference 0.000
     fast scanner spread                          largest 0.010 ns over 32 scanners, 0 failed
     fast spares                                  58 spare flops behind 58 spare clock gates, none on a scheduled branch
     fast FAIL lines                              0
     fast verdict                                 check_skew_schedule: every offset within 0.1 ns of plan, the lanes at least 0.240 ns, and 1.2 ns of zero at fast
   OTHER OWN CHECKS
     check_hold_buffers                           build/flow/10_final.odb: 447 hold buffers, 7299 um2 of 949724 um2 standard-cell area, 0.77%
     check_hold_buffers                           PASS hold buffers take 0.77% of the standard-cell area, limit 8%
     check_floorplan_final                        PASS  outline                die 1896.00 x 1822.00 um, 6 corners, box 3454512 um2
     check_floorplan_final                        PASS  notch                  664.00 x 729.00 um from (1232.00, 1093.00), 35.0% of width and 40.0% of height
     check_floorplan_final                        PASS  core                   (17.76, 18.90) (1878.24, 1803.06), notch from (1214.40, 1073.52)
     check_floorplan_final                        PASS  outline_settings       DIE_WIDTH DIE_HEIGHT NOTCH_X NOTCH_Y are 1896 1822 1232 1093
     check_floorplan_final                        PASS  utilization            52.04% of the 2835096 um2 L-shaped core at the floorplan (52% wanted)
     check_floorplan_final                        PASS  notch_empty            no cell, row, pin or wire
     check_floorplan_final                        PASS  notch_blocked          obstructions on every layer from Metal1 to TopMetal2
     check_floorplan_final                        PASS  macro_count            8 macros
     check_floorplan_final                        PASS  macro_orientation      R0 over MX in each bank, pins facing channels of 70.9 70.9 70.9 70.9 um
     check_floorplan_final                        PASS  macro_banks            bank 0 upper left, 1 lower left, 2 upper right, 3 lower right, spine 89.7 um
     check_floorplan_final                        PASS  keep_out               no cell within 5 um of a macro
     check_floorplan_final                        PASS  pin_sides              row and eoc pins on top by bank, lanes at the bottom middle, the rest on the left
     check_floorplan_final                        PASS  routing_layers         signals on Metal2 to Metal5, pins on Metal2 Metal3
     check_floorplan_final                        PASS  tm2_spacing            60 TopMetal2 straps, widest 4.80 um, 0 too close
     check_floorplan_final                        PASS  scan_flops             7919 scan flops, 0 plain flops, 58 spare flops apart
     check_floorplan_final                        PASS  scan_chains            lengths 1248 1248 1249 1248 1248 1249 337 92 over 7919 scan flops, one clock each, spread 1 within a domain, 8004 enables on scan_en
     check_floorplan_final                        PASS  spare_cells            79 clusters, 673 cells, 11213.0 um2 (1.18% of the 949724 um2 of logic cells)
     check_floorplan_final                        PASS  spare_reach            worst in um over 37719 logic cells (1283 in no domain): inverter 191.1, nand2 188.7, nor2 188.5, mux2 185.9, buffer 192.7, line_flop 261.4, readout_flop 295.9, apb_flop 271.0
     check_floorplan_final                        PASS  spare_ties             every input of the unused spares tied in its cluster or on its clock, at most 8 pins a tie, outputs open
     check_floorplan_final                        PASS  spare_used             no spare used (USED_SPARES unset), 2350 clock-tree nets
     check_floorplan_final                        FLOORPLAN CHECK PASSED
     check_tm2                                    PASS  tm2_spacing  60 TopMetal2 shapes, widest 4.80 um, 0 wider than 5 um, none closer than 5 um over more than 50 um
     check_scan_shift_final                       SCAN SHIFT PASS: build/views/gridiron_zse.v, 7919 scan flops in 8 chains, 58 spare flops apart
     check_xprop_final                            XPROP PASS: netlist build/views/gridiron_zse.v
   SPARE CELLS
     spare inverter reach                         191.1 um from _42346_ to spare_tile68_inverter_0 over 37719 logic cells, limit 200 um
     spare nand2 reach                            188.7 um from _42346_ to spare_tile68_nand2_0 over 37719 logic cells, limit 200 um
     spare nor2 reach                             188.5 um from place17201 to spare_tile68_nor2_0 over 37719 logic cells, limit 200 um
     spare mux2 reach                             185.9 um from _58992_ to spare_tile43_mux2_0 over 37719 logic cells, limit 200 um
     spare buffer reach                           192.7 um from _58992_ to spare_tile51_buffer_0 over 37719 logic cells, limit 200 um
     spare line_flop reach                        261.4 um from banks\[0\].bank.segment\[4\].scanner.fifo\[1\]\[8\]$_DFF_P_ to spare_tile76_line_flop_0 over 34516 logic cells, limit 300 um
     spare readout_flop reach                     295.9 um from wire19187 to spare_tile16_readout_flop_0 over 1517 logic cells, limit 300 um
     spare apb_flop reach                         271.0 um from scan_out_7_buffer to spare_tile0_apb_flop_0 over 434 logic cells, limit 300 um
     spares used/left over 79 clusters            inverter 0/78, nand2 0/78, nor2 0/78, mux2 0/78, buffer 0/78, line 0/39, readout 0/16, apb 0/3
     spare clusters, cells, um2                   79, 673, 11213.0
     logic cells um2, spares in percent of it     949724, 1.18
     scan flops, spare flops                      7919, 58
   SCAN CHAINS
     chain 0                                      clk_line 1248, last apb_regs.bank_counter[3].index[3].counter.value[3]$_DFFE_PN0P_, lockup -
     chain 1                                      clk_line 1248, last row_seq.row_addr[1]$_DFFE_PN0P_, lockup -
     chain 2                                      clk_line 1249, last banks[0].bank.segment[7].scanner.fifo[1][3]$_DFF_P_, lockup -
     chain 3                                      clk_line 1248, last banks[0].bank.segment[7].scanner.work[8]$_DFF_P_, lockup -
     chain 4                                      clk_line 1248, last banks[0].bank.segment[4].scanner.work[8]$_DFF_P_, lockup -
     chain 5                                      clk_line 1249, last banks[0].bank.segment[0].scanner.work[3]$_SDFF_PN0_, lockup -
     chain 6                                      clk_ro 337, last lanes[3].serializer.lane_d$_DFF_PN0_, lockup scan_lockup_6_0
     chain 7                                      pclk 92, last apb_front.pready$_DFF_PN0_, lockup -
     flip-flops in all                            7919
   ABSTRACT
     size                                         1896.0 x 1822.0
     pin names                                    392
     signal pin sizes                             {'0.20 x 0.72': 390}
     bottom Metal2                                5 pins, centres 936.00 (lane_d[0]) to 960.00 (lane_clk)
     left Metal3                                  106 pins, centres 123.06 (test_mode) to 836.64 (apb_pslverr)
     top Metal2                                   279 pins, centres 29.76 (frame_sync) to 1202.40 (eoc_b3_data[63])
     eoc bank 0                                   67 pins from x = 70.08
     eoc bank 1                                   67 pins from x = 354.24
     eoc bank 2                                   67 pins from x = 638.4
     eoc bank 3                                   67 pins from x = 922.56
     VDD                                          {'TopMetal2': 30}, widths {'4.80': 30}, {'x 17.76 to 1878.24': 18, 'x 17.76 to 1230.00': 12}
     VDD lowest bottom, pitch                     51.30, [60.0]
     VSS                                          {'TopMetal2': 30}, widths {'4.80': 30}, {'x 17.76 to 1878.24': 18, 'x 17.76 to 1230.00': 12}
     VSS lowest bottom, pitch                     36.50, [60.0]
     lowest strap bottom                          36.50
     highest strap top                            1796.10
     highest full-width strap top                 1076.10
     strap x ends                                 [17.76, 1230.0, 1878.24]
     VDD above VSS                                14.80
     obstruction LOCKED                           2 rectangles, 2,970,456 um2
     obstruction LOCKED1                          2 rectangles, 2,970,456 um2
     obstruction LOCKED2                          2 rectangles, 2,970,456 um2
     obstruction GatPoly                          2 rectangles, 2,970,456 um2
     obstruction Metal1                           2 rectangles, 2,970,456 um2
     obstruction Metal2                           2 rectangles, 2,970,456 um2
     obstruction Metal3                           2 rectangles, 2,970,456 um2
     obstruction Metal4                           2 rectangles, 2,970,456 um2
     obstruction Metal5                           2 rectangles, 2,970,456 um2
     obstruction TopMetal1                        2 rectangles, 2,970,456 um2
     obstruction TopMetal2                        32 rectangles, 1,522,661 um2
     OVERLAP polygon                              0.0 0.0 0.0 1822.0 1232.0 1822.0 1232.0 1093.0 1896.0 1093.0 1896.0 0.0
   LIBERTY PORT TIMING
     slow library                                 1.08 V 125.0 C, 392 pin bits, 15 buses, 695 arcs, values -1.41 to 5.39
     slow eoc_* clk_line hold_rising              1.524
     slow eoc_* clk_line setup_rising             -0.908
     slow frame_sync clk_line hold_rising         1.488
     slow frame_sync clk_line setup_rising        -1.329
     slow APB inputs pclk hold_rising             0.206
     slow APB inputs pclk setup_rising            3.131
     slow row_* clk_line rising_edge              4.120
     slow APB outputs pclk rising_edge            1.788
     slow lane_d clk_ro rising_edge               3.372
     slow lane_clk clk_ro combinational           1.332
     slow scan_out clk_line rising_edge           3.736
     slow scan_out clk_ro rising_edge             3.049
     slow scan_out pclk rising_edge               1.852
     typ library                                  1.20 V 25.0 C, 392 pin bits, 15 buses, 695 arcs, values -0.91 to 3.32
     typ eoc_* clk_line hold_rising               0.972
     typ eoc_* clk_line setup_rising              -0.584
     typ frame_sync clk_line hold_rising          0.970
     typ frame_sync clk_line setup_rising         -0.883
     typ APB inputs pclk hold_rising              0.125
     typ APB inputs pclk setup_rising             1.927
     typ row_* clk_line rising_edge               2.510
     typ APB outputs pclk rising_edge             1.079
     typ lane_d clk_ro rising_edge                2.115
     typ lane_clk clk_ro combinational            0.856
     typ scan_out clk_line rising_edge            2.324
     typ scan_out clk_ro rising_edge              1.913
     typ scan_out pclk rising_edge                1.122
     fast library                                 1.32 V -40.0 C, 392 pin bits, 15 buses, 695 arcs, values -0.63 to 2.12
     fast eoc_* clk_line hold_rising              0.661
     fast eoc_* clk_line setup_rising             -0.403
     fast frame_sync clk_line hold_rising         0.668
     fast frame_sync clk_line setup_rising        -0.614
     fast APB inputs pclk hold_rising             0.076
     fast APB inputs pclk setup_rising            1.213
     fast row_* clk_line rising_edge              1.604
     fast APB outputs pclk rising_edge            0.677
     fast lane_d clk_ro rising_edge               1.421
     fast lane_clk clk_ro combinational           0.575
     fast scan_out clk_line rising_edge           1.526
     fast scan_out clk_ro rising_edge             1.276
     fast scan_out pclk rising_edge               0.705
     shift_slow library                           1.08 V 125.0 C, 392 pin bits, 15 buses, 83 arcs, values -1.89 to 5.39
     shift_slow scan_in scan_clk hold_rising      1.328
     shift_slow scan_in scan_clk setup_rising     -0.631
     shift_slow row_* scan_clk rising_edge        4.120
     shift_slow APB outputs scan_clk rising_edge  3.220
     shift_slow lane_d scan_clk rising_edge       3.468
     shift_slow lane_clk scan_clk combinational   1.431
     shift_slow scan_out scan_clk rising_edge     3.737
     shift_typ library                            1.20 V 25.0 C, 392 pin bits, 15 buses, 83 arcs, values -1.09 to 3.32
     shift_typ scan_in scan_clk hold_rising       0.868
     shift_typ scan_in scan_clk setup_rising      -0.457
     shift_typ row_* scan_clk rising_edge         2.508
     shift_typ APB outputs scan_clk rising_edge   1.980
     shift_typ lane_d scan_clk rising_edge        2.174
     shift_typ lane_clk scan_clk combinational    0.920
     shift_typ scan_out scan_clk rising_edge      2.322
     shift_fast library                           1.32 V -40.0 C, 392 pin bits, 15 buses, 83 arcs, values -0.61 to 2.12
     shift_fast scan_in scan_clk hold_rising      0.622
     shift_fast scan_in scan_clk setup_rising     -0.359
     shift_fast row_* scan_clk rising_edge        1.605
     shift_fast APB outputs scan_clk rising_edge  1.293
     shift_fast lane_d scan_clk rising_edge       1.463
     shift_fast lane_clk scan_clk combinational   0.618
     shift_fast scan_out scan_clk rising_edge     1.527
   VIEW SESSIONS
     func slow worst slack max, min               1.24, 0.34
     func typ worst slack max, min                2.58, 0.20
     func fast worst slack max, min               3.03, 0.11
     shift slow worst slack max, min              16.07, 0.34
     shift typ worst slack max, min               17.74, 0.20
     shift fast worst slack max, min              18.19, 0.11
   VIEW CHECKS
     PASS  gds                      equal to build/flow/final.gds
     PASS  lef/size                 1896.0 x 1822.0 against the DEF's 1896.0 x 1822.0
     PASS  lef/pin_names            392 pins, 392 in the DEF
     PASS  lef/signal_pins          bottom Metal2 5, left Metal3 106, top Metal2 279
     PASS  lef/VDD                  {'TopMetal2': 30}
     PASS  lef/VSS                  {'TopMetal2': 30}
     PASS  lef/overlap              OVERLAP polygon [0.0, 0.0, 0.0, 1822.0, 1232.0, 1822.0, 1232.0, 1093.0, 1896.0, 1093.0, 1896.0, 0.0]
     PASS  lef/obs/Metal1           2970456 of 2970456 um2 of the L, 0 in the notch
     PASS  lef/obs/Metal2           2970456 of 2970456 um2 of the L, 0 in the notch
     PASS  lef/obs/Metal3           2970456 of 2970456 um2 of the L, 0 in the notch
     PASS  lef/obs/Metal4           2970456 of 2970456 um2 of the L, 0 in the notch
     PASS  lef/obs/Metal5           2970456 of 2970456 um2 of the L, 0 in the notch
     PASS  lef/obs/TopMetal1        2970456 of 2970456 um2 of the L, 0 in the notch
     PASS  lef/obs/TopMetal2        32 rectangles, 0 within 5.0 um of a strap, 0 in the notch
     PASS  netlist                  51647 instances against 51647 in the DEF without fill, 0 VDD pins joined
     PASS  netlist_powered          51647 instances against 51647 in the DEF without fill, 51647 VDD pins joined
     PASS  spef/slow                *C_UNIT 1.12 PF, lines 13 on equal to slow_1p08V_125C.spef
     PASS  spef/typ                 *C_UNIT 1.0 PF, lines 13 on equal to typ_1p20V_25C.spef
     PASS  spef/fast                *C_UNIT 0.88 PF, lines 13 on equal to fast_1p32V_m40C.spef
     PASS  lib/slow                 1.08 V 125.0 C, 2869 table values up to 5.389, lane_clk arcs ['combinational']
     PASS  lib/typ                  1.20 V 25.0 C, 2869 table values up to 3.320, lane_clk arcs ['combinational']
     PASS  lib/fast                 1.32 V -40.0 C, 2869 table values up to 2.122, lane_clk arcs ['combinational']
     PASS  lib/fast_vs_slow         row_latch clock-to-output 1.46214 ns at fast, 3.6955719650655023 ns at slow
     PASS  lib/shift_slow           1.08 V 125.0 C, 1646 table values up to 5.390, lane_clk arcs ['combinational']
     PASS  lib/shift_typ            1.20 V 25.0 C, 1646 table values up to 3.318, lane_clk arcs ['combinational']
     PASS  lib/shift_fast           1.32 V -40.0 C, 1646 table values up to 2.123, lane_clk arcs ['combinational']
     PASS  lib/shift_fast_vs_slow   row_latch clock-to-output 1.46342 ns at fast, 3.6963215065502184 ns at slow
     PASS  sdc/func/standalone      no helper or tool variable , clocks propagated unconditionally
     PASS  sdc/func/slow            setup 0.8413 hold 0.1637 ns against sign-off's 0.8413 0.1637, lane_d setup 2.9994/2.9994 lane_d hold 1.1562/1.1562, endpoints apart by at most 1.06 ps (tolerance 2.01), 0 unmatched, 0 references unmatched, 0 loaded and 1564 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/func/typ             setup 2.5277 hold 0.0999 ns against sign-off's 2.5252 0.0999, lane_d setup 3.8320/3.8320 lane_d hold 0.5186/0.5186, endpoints apart by at most 2.47 ps (tolerance 3.35), 0 unmatched, 0 references unmatched, 0 loaded and 1564 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/func/fast            setup 2.9925 hold 0.0600 ns against sign-off's 2.9955 0.0600, lane_d setup 4.2896/4.2896 lane_d hold 0.1682/0.1682, endpoints apart by at most 2.94 ps (tolerance 3.80), 0 unmatched, 0 references unmatched, 0 loaded and 1564 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/shift/standalone     no helper or tool variable , clocks propagated unconditionally
     PASS  sdc/shift/slow           setup 15.5165 hold 0.1637 ns against sign-off's 15.5159 0.1637, lane_d setup none/none lane_d hold none/none, endpoints apart by at most 0.68 ps (tolerance 1.62), 0 unmatched, 0 references unmatched, 0 loaded and 1564 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/shift/typ            setup 17.6125 hold 0.0999 ns against sign-off's 17.6125 0.0999, lane_d setup none/none lane_d hold none/none, endpoints apart by at most 2.56 ps (tolerance 3.43), 0 unmatched, 0 references unmatched, 0 loaded and 1564 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/shift/fast           setup 18.1053 hold 0.0600 ns against sign-off's 18.1053 0.0600, lane_d setup none/none lane_d hold none/none, endpoints apart by at most 2.69 ps (tolerance 3.56), 0 unmatched, 0 references unmatched, 0 loaded and 1564 unloaded drivers without parasitics, ideal clocks none
     PASS  chip/lane_d/slow         lane_d setup 2.900729 hold 1.057668 ns over 4 and 4 outputs
     PASS  chip/lane_d/fast         lane_d setup 4.246472 hold 0.122986 ns over 4 and 4 outputs
     PASS  lib/slow/underated       row_latch 3.9097 ns in the block, 3.753675458515284 ns in the view, ratio 1.042
     PASS  lib/fast/underated       row_latch 1.5456 ns in the block, 1.48494 ns in the view, ratio 1.041
     PASS  chains/0                 1248 flops on clk_line, lockup latches -, table equal to the netlist's trace to scan_out[0], stitch report length 1248
     PASS  chains/1                 1248 flops on clk_line, lockup latches -, table equal to the netlist's trace to scan_out[1], stitch report length 1248
     PASS  chains/2                 1249 flops on clk_line, lockup latches -, table equal to the netlist's trace to scan_out[2], stitch report length 1249
     PASS  chains/3                 1248 flops on clk_line, lockup latches -, table equal to the netlist's trace to scan_out[3], stitch report length 1248
     PASS  chains/4                 1248 flops on clk_line, lockup latches -, table equal to the netlist's trace to scan_out[4], stitch report length 1248
     PASS  chains/5                 1249 flops on clk_line, lockup latches -, table equal to the netlist's trace to scan_out[5], stitch report length 1249
     PASS  chains/6                 337 flops on clk_ro, lockup latches scan_lockup_6_0, table equal to the netlist's trace to scan_out[6], stitch report length 337
     PASS  chains/7                 92 flops on pclk, lockup latches -, table equal to the netlist's trace to scan_out[7], stitch report length 92
     PASS  chains/every_flop        7919 flops in the table, 7919 scan flops in the netlist, 0 listed twice, 0 missing
     check_views: 0 failures
     PASS, FAIL                                   48, 0
