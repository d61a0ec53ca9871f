Figures of the integration notes
================================

The measured figures of ``doc/integration.rst`` come from the release run
``release_2_2`` (``runs/release_2_2.rst``), the clean build of commit
ebfb00e, signed off with ``make signoff SIGNOFF_FLAGS=--record``. From
release 2.0 the released block is the base build itself. Its sign-off
report names the database ``build/flow/10_final.odb`` (sha256 a479122c...)
and the GDS ``build/flow/final.gds`` (sha256 618e38b4...). The own checks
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

Output on release 2.2
---------------------

::

   INPUTS
     10_final.odb sha256                          a479122c..., sign-off judged a479122c..., same
     final.gds sha256                             618e38b4..., sign-off judged 618e38b4..., same
     10_final.odb sha256 in full                  a479122c3a46bb3cdb04f396bd215d1c363bc46cafa5389450fafbbdd153ce9a
     views gds sha256                             618e38b4...
     sign-off verdict                             PASS (version 1.6d)
   SIGN-OFF FIGURES
     power_mw                                     58.04
     internal, switching, leakage mW              44.32, 13.71, 0.014
     clock, macro mW                              23.10, 0.36
     workload_ns                                  356,614.59
     registers                                    7919
     power/total                                  pass: 58.04 mW on the run test=workload, mode func, corner typ_1p20V_25C
     ir/drop/VDD                                  pass: 0.088583 % (at most 3), 1.06 mV at hold18923 (933.316, 1799.6)
     ir/drop/VSS                                  pass: 0.094 % (at most 3), 1.13 mV at clkbuf_2_3_0_readout_register_root_net (984.437, 344.282)
     mean arrival clk_line func slow typ fast     2.129, 1.336, 0.887
     mean arrival clk_ro func slow typ fast       1.992, 1.240, 0.814
     mean arrival pclk func slow typ fast         0.866, 0.531, 0.341
     mean arrival scan_clk shift slow typ fast    2.179, 1.363, 0.904
     setup, hold func slow_1p08V_125C             0.649, 0.176
     setup, hold func typ_1p20V_25C               2.766, 0.105
     setup, hold func fast_1p32V_m40C             3.136, 0.055
     setup, hold shift slow_1p08V_125C            15.863, 0.165
     setup, hold shift typ_1p20V_25C              17.982, 0.091
     setup, hold shift fast_1p32V_m40C            18.303, 0.055
     port_skew/func/slow_1p08V_125C/pclk          pass: 0.022001 ns (at most 1.2), apb_front.timer[1]$_DFFE_PN0P_/CLK at 0.888, mean 0.866; 0 of 86 port registers over
     port_skew/func/slow_1p08V_125C/clk_line      pass: 0.29346 ns (at most 0.5), banks[0].bank.capture.pin_beat[1]$_DFF_PN0_/CLK at 1.835, mean 2.129; 0 of 279 port registers over
     port_skew/func/typ_1p20V_25C/pclk            pass: 0.012885 ns (at most 1.2), apb_front.timer[1]$_DFFE_PN0P_/CLK at 0.5443, mean 0.5314; 0 of 86 port registers over
     port_skew/func/typ_1p20V_25C/clk_line        pass: 0.18554 ns (at most 0.5), banks[0].bank.capture.pin_beat[1]$_DFF_PN0_/CLK at 1.151, mean 1.336; 0 of 279 port registers over
     port_skew/func/fast_1p32V_m40C/pclk          pass: 0.0080114 ns (at most 1.2), apb_front.timer[1]$_DFFE_PN0P_/CLK at 0.3492, mean 0.3412; 0 of 86 port registers over
     port_skew/func/fast_1p32V_m40C/clk_line      pass: 0.11928 ns (at most 0.5), banks[0].bank.capture.pin_beat[1]$_DFF_PN0_/CLK at 0.7679, mean 0.8871; 0 of 279 port registers over
     port_skew/shift/slow_1p08V_125C/scan_clk     pass: 0.30531 ns (at most 1.2), banks[1].bank.segment[1].scanner.overflow$_DFFE_PN0P_/CLK at 1.873, mean 2.179; 0 of 7915 port registers over
     port_skew/shift/typ_1p20V_25C/scan_clk       pass: 0.19259 ns (at most 1.2), banks[1].bank.segment[1].scanner.overflow$_DFFE_PN0P_/CLK at 1.17, mean 1.363; 0 of 7915 port registers over
     port_skew/shift/fast_1p32V_m40C/scan_clk     pass: 0.12856 ns (at most 1.2), banks[3].bank.capture.row_address[7]$_DFFE_PP_/CLK at 1.033, mean 0.9044; 0 of 7915 port registers over
     output_setup/func/slow_1p08V_125C            pass: 2.1079 ns (at least 0), row_seq.row_latch$_DFF_PN0_/Q to row_latch
     output_hold/func/slow_1p08V_125C             pass: 0.44295 ns (at least 0), apb_front.prdata[5]$_DFFE_PN0P_/Q to apb_prdata[5]
     output_setup/func/typ_1p20V_25C              pass: 2.7661 ns (at least 0), row_seq.row_latch$_DFF_PN0_/Q to row_latch
     output_hold/func/typ_1p20V_25C               pass: 0.25732 ns (at least 0), apb_front.prdata[5]$_DFFE_PN0P_/Q to apb_prdata[5]
     output_setup/func/fast_1p32V_m40C            pass: 3.1363 ns (at least 0), row_seq.row_latch$_DFF_PN0_/Q to row_latch
     output_hold/func/fast_1p32V_m40C             pass: 0.15244 ns (at least 0), apb_front.prdata[5]$_DFFE_PN0P_/Q to apb_prdata[5]
     output_setup/shift/slow_1p08V_125C           pass: 21.212 ns (at least 0), banks[0].bank.segment[0].scanner.work[9]$_DFF_P_/Q to scan_out[5]
     output_hold/shift/slow_1p08V_125C            pass: 0.8208 ns (at least 0), apb_regs.response_data[13]$_SDFFCE_PP0P_/Q to scan_out[0]
     output_setup/shift/typ_1p20V_25C             pass: 21.833 ns (at least 0), banks[0].bank.segment[0].scanner.work[9]$_DFF_P_/Q to scan_out[5]
     output_hold/shift/typ_1p20V_25C              pass: 0.47346 ns (at least 0), apb_regs.response_data[13]$_SDFFCE_PP0P_/Q to scan_out[0]
     output_setup/shift/fast_1p32V_m40C           pass: 22.191 ns (at least 0), banks[0].bank.segment[0].scanner.work[9]$_DFF_P_/Q to scan_out[5]
     output_hold/shift/fast_1p32V_m40C            pass: 0.29279 ns (at least 0), apb_regs.response_data[13]$_SDFFCE_PP0P_/Q to scan_out[0]
     port_buffers                                 pass: 0 ports meet logic with no buffer or pad between
   SIGN-OFF ITEMS NOT PASSED
   CLOCK TREE CHECKS
     func slow database, parasitics               build/flow/10_final.odb, build/signoff/gridiron_zse_spef/slow.spef
     func slow pclk insertion at most             0.896 (apb_reset_sync.first_stage$_DFF_PN0_/CLK)
     func slow clk_line insertion at most         2.425 (banks[3].bank.capture.row_address[7]$_DFFE_PP_/CLK)
     func slow clk_ro insertion at most           2.150 (bank_mux.word_count[29]$_DFFE_PP_/CLK)
     func slow pclk unscheduled pins              0.858 to 0.896 ns over 92, skew 0.038
     func slow clk_line unscheduled pins          1.831 to 2.425 ns over 7490, skew 0.594
     func slow clk_ro unscheduled pins            1.882 to 2.150 ns over 333, skew 0.268
     func slow spares                             57 spare flops behind 57 spare clock gates, 0 gates enabled
     func slow clk_line spare clock gates         1.959 to 2.345 ns over 39
     func slow clk_ro spare clock gates           1.936 to 2.155 ns over 15
     func slow pclk spare clock gates             0.866 to 0.901 ns over 3
     func slow verdict                            check_clock_tree: clean in func at slow
     func fast database, parasitics               build/flow/10_final.odb, build/signoff/gridiron_zse_spef/fast.spef
     func fast pclk insertion at most             0.355 (apb_reset_sync.first_stage$_DFF_PN0_/CLK)
     func fast clk_line insertion at most         1.018 (banks[3].bank.capture.row_address[7]$_DFFE_PP_/CLK)
     func fast clk_ro insertion at most           0.867 (lanes[0].serializer.lane_d$_DFF_PN0_/CLK)
     func fast pclk unscheduled pins              0.335 to 0.355 ns over 92, skew 0.021
     func fast clk_line unscheduled pins          0.767 to 1.018 ns over 7490, skew 0.251
     func fast clk_ro unscheduled pins            0.776 to 0.863 ns over 333, skew 0.086
     func fast spares                             57 spare flops behind 57 spare clock gates, 0 gates enabled
     func fast clk_line spare clock gates         0.819 to 1.010 ns over 39
     func fast clk_ro spare clock gates           0.787 to 0.882 ns over 15
     func fast pclk spare clock gates             0.341 to 0.360 ns over 3
     func fast verdict                            check_clock_tree: clean in func at fast
     shift slow database, parasitics              build/flow/10_final.odb, build/signoff/gridiron_zse_spef/slow.spef
     shift slow scan_clk insertion at most        2.475 (bank_mux.word_count[29]$_DFFE_PP_/CLK)
     shift slow line on scan_clk                  1.873 to 2.468 ns, mean 2.172 over 7490
     shift slow readout on scan_clk               2.207 to 2.475 ns, mean 2.317 over 338
     shift slow apb on scan_clk                   2.246 to 2.284 ns, mean 2.254 over 92
     shift slow domain means                      PASS shift slow readout  mean -0.145 ns from the line domain's, at most 0.32
     shift slow domain means                      PASS shift slow apb      mean -0.083 ns from the line domain's, at most 0.32
     shift slow spares                            57 spare flops behind 57 spare clock gates, 0 gates enabled
     shift slow scan_clk spare clock gates        2.002 to 2.480 ns over 57
     shift slow verdict                           check_clock_tree: clean in shift at slow
     shift fast database, parasitics              build/flow/10_final.odb, build/signoff/gridiron_zse_spef/fast.spef
     shift fast scan_clk insertion at most        1.033 (banks[3].bank.capture.row_address[7]$_DFFE_PP_/CLK)
     shift fast line on scan_clk                  0.781 to 1.033 ns, mean 0.902 over 7490
     shift fast readout on scan_clk               0.912 to 1.003 ns, mean 0.950 over 338
     shift fast apb on scan_clk                   0.925 to 0.946 ns, mean 0.932 over 92
     shift fast domain means                      PASS shift fast readout  mean -0.048 ns from the line domain's, at most 0.12
     shift fast domain means                      PASS shift fast apb      mean -0.030 ns from the line domain's, at most 0.12
     shift fast spares                            57 spare flops behind 57 spare clock gates, 0 gates enabled
     shift fast scan_clk spare clock gates        0.834 to 1.025 ns over 57
     shift fast verdict                           check_clock_tree: clean in shift at fast
   SKEW SCHEDULE CHECKS
     slow database, parasitics                    build/flow/10_final.odb, build/signoff/gridiron_zse_spef/slow.spef
     slow A_CLK bank 0                            -0.881 to -0.880 ns over 2, plan -0.900, 0 failed, pair difference 0.001
     slow A_CLK bank 1                            -0.907 to -0.906 ns over 2, plan -0.900, 0 failed, pair difference 0.001
     slow A_CLK bank 2                            -0.908 to -0.908 ns over 2, plan -0.900, 0 failed, pair difference 0.000
     slow A_CLK bank 3                            -0.947 to -0.947 ns over 2, plan -0.900, 0 failed, pair difference 0.000
     slow B_CLK bank 0                            -0.922 to -0.921 ns over 2, plan -0.900, 0 failed, pair difference 0.001
     slow B_CLK bank 1                            -0.838 to -0.834 ns over 2, plan -0.900, 0 failed, pair difference 0.004
     slow B_CLK bank 2                            -0.924 to -0.924 ns over 2, plan -0.900, 0 failed, pair difference 0.000
     slow B_CLK bank 3                            -0.830 to -0.829 ns over 2, plan -0.900, 0 failed, pair difference 0.001
     slow lane_d registers                        +0.742 to +0.743 ns over 4, plan +0.700, 0 failed, pair difference 0.001
     slow scanner spread                          largest 0.015 ns over 32 scanners, 0 failed
     slow spares                                  57 spare flops behind 57 spare clock gates, none on a scheduled branch
     slow FAIL lines                              0
     slow verdict                                 check_skew_schedule: every offset within 0.1 ns of plan and 1.2 ns of zero at slow
     fast database, parasitics                    build/flow/10_final.odb, build/signoff/gridiron_zse_spef/fast.spef
     fast A_CLK bank 0                            -0.366 to -0.365 ns over 2, plan -0.410, 0 failed, pair difference 0.001
     fast A_CLK bank 1                            -0.372 to -0.372 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast A_CLK bank 2                            -0.375 to -0.375 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast A_CLK bank 3                            -0.390 to -0.390 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast B_CLK bank 0                            -0.387 to -0.387 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast B_CLK bank 1                            -0.361 to -0.359 ns over 2, plan -0.410, 0 failed, pair difference 0.002
     fast B_CLK bank 2                            -0.389 to -0.389 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast B_CLK bank 3                            -0.356 to -0.356 ns over 2, plan -0.410, 0 failed, pair difference 0.000
     fast lane_d registers                        +0.310 to +0.310 ns over 4, plan +0.300, 0 failed, pair difference 0.000
     fast scanner spread                          largest 0.011 ns over 32 scanners, 0 failed
     fast spares                                  57 spare flops behind 57 spare clock gates, none on a scheduled branch
     fast FAIL lines                              0
     fast verdict                                 check_skew_schedule: every offset within 0.1 ns of plan, the lanes at least 0.240 ns, and 1.2 ns of zero at fast
   OTHER OWN CHECKS
     check_hold_buffers                           build/flow/10_final.odb: 635 hold buffers, 10369 um2 of 952580 um2 standard-cell area, 1.09%
     check_hold_buffers                           PASS hold buffers take 1.09% of the standard-cell area, limit 8%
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
     check_floorplan_final                        PASS  scan_flops             7919 scan flops, 0 plain flops, 57 spare flops apart
     check_floorplan_final                        PASS  scan_chains            lengths 1248 1248 1249 1248 1248 1249 337 92 over 7919 scan flops, one clock each, spread 1 within a domain, 8004 enables on scan_en
     check_floorplan_final                        PASS  spare_cells            77 clusters, 662 cells, 11031.6 um2 (1.16% of the 952580 um2 of logic cells)
     check_floorplan_final                        PASS  spare_reach            worst in um over 37842 logic cells (1277 in no domain): inverter 189.7, nand2 187.3, nor2 186.2, mux2 188.6, buffer 190.8, line_flop 279.2, readout_flop 287.8, apb_flop 271.0
     check_floorplan_final                        PASS  spare_ties             every input of the unused spares tied in its cluster or on its clock, at most 8 pins a tie, outputs open
     check_floorplan_final                        PASS  spare_used             no spare used (USED_SPARES unset), 2367 clock-tree nets
     check_floorplan_final                        FLOORPLAN CHECK PASSED
     check_tm2                                    PASS  tm2_spacing  60 TopMetal2 shapes, widest 4.80 um, 0 wider than 5 um, none closer than 5 um over more than 50 um
     check_scan_shift_final                       SCAN SHIFT PASS: build/views/gridiron_zse.v, 7919 scan flops in 8 chains, 57 spare flops apart
     check_xprop_final                            XPROP PASS: netlist build/views/gridiron_zse.v
   SPARE CELLS
     spare inverter reach                         189.7 um from place17573 to spare_tile21_inverter_0 over 37842 logic cells, limit 200 um
     spare nand2 reach                            187.3 um from _53288_ to spare_tile45_nand2_0 over 37842 logic cells, limit 200 um
     spare nor2 reach                             186.2 um from _44728_ to spare_tile45_nor2_0 over 37842 logic cells, limit 200 um
     spare mux2 reach                             188.6 um from _60281_ to spare_tile33_mux2_0 over 37842 logic cells, limit 200 um
     spare buffer reach                           190.8 um from _62186_ to spare_tile39_buffer_0 over 37842 logic cells, limit 200 um
     spare line_flop reach                        279.2 um from wire19014 to spare_tile25_line_flop_0 over 34638 logic cells, limit 300 um
     spare readout_flop reach                     287.8 um from readout_reset_sync.first_stage$_DFF_PN0_ to spare_tile0_readout_flop_0 over 1524 logic cells, limit 300 um
     spare apb_flop reach                         271.0 um from scan_out_7_buffer to spare_tile0_apb_flop_0 over 427 logic cells, limit 300 um
     spares used/left over 77 clusters            inverter 0/77, nand2 0/77, nor2 0/77, mux2 0/77, buffer 0/77, line 0/39, readout 0/15, apb 0/3
     spare clusters, cells, um2                   77, 662, 11031.6
     logic cells um2, spares in percent of it     952580, 1.16
     scan flops, spare flops                      7919, 57
   SCAN CHAINS
     chain 0                                      clk_line 1248, last apb_regs.response_data[13]$_SDFFCE_PP0P_, lockup -
     chain 1                                      clk_line 1248, last row_seq.row_latch$_DFF_PN0_, lockup -
     chain 2                                      clk_line 1249, last banks[0].bank.segment[0].scanner.fifo[2][5]$_DFF_P_, lockup -
     chain 3                                      clk_line 1248, last banks[0].bank.segment[6].scanner.step[0]$_DFFE_PN0P_, lockup -
     chain 4                                      clk_line 1248, last banks[0].bank.segment[4].scanner.work[8]$_DFF_P_, lockup -
     chain 5                                      clk_line 1249, last banks[0].bank.segment[0].scanner.work[9]$_DFF_P_, lockup -
     chain 6                                      clk_ro 337, last lanes[1].serializer.lane_d$_DFF_PN0_, lockup scan_lockup_6_0
     chain 7                                      pclk 92, last apb_front.hold_write_data[22]$_DFFE_PP_, lockup -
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
     slow library                                 1.08 V 125.0 C, 392 pin bits, 15 buses, 695 arcs, values -1.43 to 4.95
     slow eoc_* clk_line hold_rising              1.537
     slow eoc_* clk_line setup_rising             -0.777
     slow frame_sync clk_line hold_rising         1.441
     slow frame_sync clk_line setup_rising        -1.299
     slow APB inputs pclk hold_rising             0.369
     slow APB inputs pclk setup_rising            3.673
     slow row_* clk_line rising_edge              3.691
     slow APB outputs pclk rising_edge            1.831
     slow lane_d clk_ro rising_edge               3.656
     slow lane_clk clk_ro combinational           1.324
     slow scan_out clk_line rising_edge           3.718
     slow scan_out clk_ro rising_edge             3.134
     slow scan_out pclk rising_edge               2.290
     typ library                                  1.20 V 25.0 C, 392 pin bits, 15 buses, 695 arcs, values -0.92 to 3.09
     typ eoc_* clk_line hold_rising               0.972
     typ eoc_* clk_line setup_rising              -0.503
     typ frame_sync clk_line hold_rising          0.937
     typ frame_sync clk_line setup_rising         -0.860
     typ APB inputs pclk hold_rising              0.228
     typ APB inputs pclk setup_rising             2.269
     typ row_* clk_line rising_edge               2.267
     typ APB outputs pclk rising_edge             1.109
     typ lane_d clk_ro rising_edge                2.267
     typ lane_clk clk_ro combinational            0.851
     typ scan_out clk_line rising_edge            2.303
     typ scan_out clk_ro rising_edge              1.951
     typ scan_out pclk rising_edge                1.371
     fast library                                 1.32 V -40.0 C, 392 pin bits, 15 buses, 695 arcs, values -0.62 to 2.02
     fast eoc_* clk_line hold_rising              0.658
     fast eoc_* clk_line setup_rising             -0.354
     fast frame_sync clk_line hold_rising         0.649
     fast frame_sync clk_line setup_rising        -0.600
     fast APB inputs pclk hold_rising             0.135
     fast APB inputs pclk setup_rising            1.428
     fast row_* clk_line rising_edge              1.461
     fast APB outputs pclk rising_edge            0.703
     fast lane_d clk_ro rising_edge               1.500
     fast lane_clk clk_ro combinational           0.572
     fast scan_out clk_line rising_edge           1.498
     fast scan_out clk_ro rising_edge             1.291
     fast scan_out pclk rising_edge               0.850
     shift_slow library                           1.08 V 125.0 C, 392 pin bits, 15 buses, 83 arcs, values -2.02 to 5.22
     shift_slow scan_in scan_clk hold_rising      1.439
     shift_slow scan_in scan_clk setup_rising     -0.587
     shift_slow row_* scan_clk rising_edge        3.692
     shift_slow APB outputs scan_clk rising_edge  3.178
     shift_slow lane_d scan_clk rising_edge       3.938
     shift_slow lane_clk scan_clk combinational   1.635
     shift_slow scan_out scan_clk rising_edge     3.719
     shift_typ library                            1.20 V 25.0 C, 392 pin bits, 15 buses, 83 arcs, values -1.19 to 3.26
     shift_typ scan_in scan_clk hold_rising       0.940
     shift_typ scan_in scan_clk setup_rising      -0.433
     shift_typ row_* scan_clk rising_edge         2.265
     shift_typ APB outputs scan_clk rising_edge   1.957
     shift_typ lane_d scan_clk rising_edge        2.445
     shift_typ lane_clk scan_clk combinational    1.050
     shift_typ scan_out scan_clk rising_edge      2.301
     shift_fast library                           1.32 V -40.0 C, 392 pin bits, 15 buses, 83 arcs, values -0.76 to 2.15
     shift_fast scan_in scan_clk hold_rising      0.642
     shift_fast scan_in scan_clk setup_rising     -0.321
     shift_fast row_* scan_clk rising_edge        1.463
     shift_fast APB outputs scan_clk rising_edge  1.282
     shift_fast lane_d scan_clk rising_edge       1.623
     shift_fast lane_clk scan_clk combinational   0.705
     shift_fast scan_out scan_clk rising_edge     1.499
   VIEW SESSIONS
     func slow worst slack max, min               1.04, 0.33
     func typ worst slack max, min                2.81, 0.19
     func fast worst slack max, min               3.16, 0.11
     shift slow worst slack max, min              16.42, 0.33
     shift typ worst slack max, min               18.11, 0.19
     shift fast worst slack max, min              18.39, 0.11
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
     PASS  netlist                  51787 instances against 51787 in the DEF without fill, 0 VDD pins joined
     PASS  netlist_powered          51787 instances against 51787 in the DEF without fill, 51787 VDD pins joined
     PASS  spef/slow                *C_UNIT 1.12 PF, lines 13 on equal to slow_1p08V_125C.spef
     PASS  spef/typ                 *C_UNIT 1.0 PF, lines 13 on equal to typ_1p20V_25C.spef
     PASS  spef/fast                *C_UNIT 0.88 PF, lines 13 on equal to fast_1p32V_m40C.spef
     PASS  lib/slow                 1.08 V 125.0 C, 2869 table values up to 4.954, lane_clk arcs ['combinational']
     PASS  lib/typ                  1.20 V 25.0 C, 2869 table values up to 3.086, lane_clk arcs ['combinational']
     PASS  lib/fast                 1.32 V -40.0 C, 2869 table values up to 2.023, lane_clk arcs ['combinational']
     PASS  lib/fast_vs_slow         row_latch clock-to-output 1.4421207423580786 ns at fast, 3.645455676855895 ns at slow
     PASS  lib/shift_slow           1.08 V 125.0 C, 1646 table values up to 5.216, lane_clk arcs ['combinational']
     PASS  lib/shift_typ            1.20 V 25.0 C, 1646 table values up to 3.264, lane_clk arcs ['combinational']
     PASS  lib/shift_fast           1.32 V -40.0 C, 1646 table values up to 2.146, lane_clk arcs ['combinational']
     PASS  lib/shift_fast_vs_slow   row_latch clock-to-output 1.4432307423580786 ns at fast, 3.645945676855895 ns at slow
     PASS  sdc/func/standalone      no helper or tool variable , clocks propagated unconditionally
     PASS  sdc/func/slow            setup 0.6492 hold 0.1759 ns against sign-off's 0.6492 0.1759, lane_d setup 2.6896/2.6896 lane_d hold 1.1972/1.1972, endpoints apart by at most 2.96 ps (tolerance 3.81), 0 unmatched, 0 references unmatched, 0 loaded and 1549 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/func/typ             setup 2.7691 hold 0.1045 ns against sign-off's 2.7661 0.1045, lane_d setup 3.6665/3.6665 lane_d hold 0.5402/0.5402, endpoints apart by at most 3.01 ps (tolerance 3.86), 0 unmatched, 0 references unmatched, 0 loaded and 1549 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/func/fast            setup 3.1346 hold 0.0553 ns against sign-off's 3.1363 0.0553, lane_d setup 4.2031/4.2031 lane_d hold 0.1760/0.1760, endpoints apart by at most 1.78 ps (tolerance 2.69), 0 unmatched, 0 references unmatched, 0 loaded and 1549 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/shift/standalone     no helper or tool variable , clocks propagated unconditionally
     PASS  sdc/shift/slow           setup 15.8629 hold 0.1650 ns against sign-off's 15.8632 0.1650, lane_d setup none/none lane_d hold none/none, endpoints apart by at most 0.34 ps (tolerance 1.33), 0 unmatched, 0 references unmatched, 0 loaded and 1549 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/shift/typ            setup 17.9824 hold 0.0914 ns against sign-off's 17.9824 0.0914, lane_d setup none/none lane_d hold none/none, endpoints apart by at most 1.63 ps (tolerance 2.54), 0 unmatched, 0 references unmatched, 0 loaded and 1549 unloaded drivers without parasitics, ideal clocks none
     PASS  sdc/shift/fast           setup 18.3031 hold 0.0553 ns against sign-off's 18.3031 0.0553, lane_d setup none/none lane_d hold none/none, endpoints apart by at most 0.22 ps (tolerance 1.21), 0 unmatched, 0 references unmatched, 0 loaded and 1549 unloaded drivers without parasitics, ideal clocks none
     PASS  chip/lane_d/slow         lane_d setup 2.591117 hold 1.098828 ns over 4 and 4 outputs
     PASS  chip/lane_d/fast         lane_d setup 4.159986 hold 0.130858 ns over 4 and 4 outputs
     PASS  lib/slow/underated       row_latch 3.8569 ns in the block, 3.6912879912663756 ns in the view, ratio 1.045
     PASS  lib/fast/underated       row_latch 1.5246 ns in the block, 1.4614858078602622 ns in the view, ratio 1.043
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
